# Alkalurops-FEC

Alkalurops-FEC is the RS(544,514) FEC-aware Ethernet trigger slice of an oscilloscope
trigger ASIC, in ASAP7 at 1.125 GHz. It takes one 100GBASE-R port as four FEC lanes, locks
to the alignment markers, deskews the lanes, corrects every codeword, rebuilds the 66-bit
blocks and raises a strobe when a block sequence or an FEC event matches. The last 256 block
beats are kept in a capture buffer that is read over AXI4-Lite. The decoder is a hardened
partition (`rs_decoder`) on its own rail, which the board switches off when the scope
triggers on raw data. The top (`trig_slice`) is the hand-off block.

![trig_slice run 32 routed, rs_decoder to the east under its M9 straps](doc/images/trig_slice_routed.png)

## Status

The design is not signed off. Sign-off, as the specification defines it, is SIGNOFF PASS
at every level and every project script passing in one `make signoff`.

- `rs_decoder` is signed off. Run 33, the partition of a whole `make signoff` of commit
  1fb94f9 on a clean clone, gave SIGNOFF PASS with 29 checks, and again with `--release`.
  The present commit builds the same partition, since the flow changed after it only in the
  top's tree step.
- `trig_slice` is not. Its present flow built run 32 on the views of run 31, which equal run
  33's. Sign-off passed 26 checks and failed three: the `VDD_AON` drop at 1.917% against
  the top's share of 1.9%, `levels`, because the partition's report then read a failed
  `record`, and `record`, on one more timing exception since run 28. Run 33 now passes its
  `record`, so `levels` would pass, but the top has not been signed off again.
- Two project checks fail on run 32. The clock check reads the `clk` port registers up to
  277.2 ps against 270 ps, and the IR check per rail repeats sign-off's `VDD_AON` miss. Flat
  timing, the SLVT share, utilization, the flat decoder drop, the scan shift and final-netlist
  simulations and the hand-off view check pass.

Run 34, the top of the same whole `make signoff`, had its port registers two clock levels
up. It met the project's 270 ps but failed sign-off's port skew, since sign-off holds them
within 44.4 ps of the mean arrival of all registers of their clock. It also failed the
`VDD_AON` drop (1.914%) and `record`. The flow went back to run 32's tree (commit a86367d),
and the two readings leave a band of about 235 to 270 ps that neither tree meets
(`runs/clock-trees.rst`). The record of both runs is in `runs/closure-flow.rst`, and
earlier runs are in `runs/history.rst`.

## Closed

- The partition is signed off with every check and its `record`, also under `--release`
  (run 33).
- The reset during an AXI write (finding V1): the slave drops a write at the first edge of
  `axi_aresetn`, and the resets run covers every reset in each cycle of every transfer
  between the clocks, on the RTL and on the final netlists of run 32.
- The outlines are fixed figures, held by the die-area goals of the locked limits.
- `dec_off` times no path out of `u_dec`, and the flow spends no setup repair on `scan_en`.
- The clock readings are restated in the specification, and the `axi_clk` port registers
  meet 270 ps (247.1 ps at SS on run 32).
- The top's mutants 19 and 98 and the partition's 8, 94 and 109 are caught, and the top's 16
  and the partition's 9 and 95 are proved unobservable.
- The test command runs in about 23 minutes, and the hand-off views are written and checked
  by `make handoff` and `make handoff-check`.

## Targets

Partition figures come from run 33 (commit 1fb94f9) and top figures from run 32 (commit 789d21a,
whose flow for the top equals the present one), flat timing and the project's layout checks
of run 32 with the scripts of the present commit, run after it.

| target | limit | measured | source |
|---|---|---|---|
| setup at SS, 0.63 V, 100 C with 5% OCV, every mode | slack >= 0 | +57.6 ps partition, +62.8 ps top, +62.8 ps flat through both | sign-off `slack`, `flow/checks/flat_timing.tcl` |
| hold at FF, TT and SS, every mode | slack >= 0 | +9.6 ps partition, +9.9 ps top, +9.9 ps flat | the same |
| static IR drop at 1.25 times peak power | 3% per rail, shared as 1.9% top and 0.5% partition at the peak workload | partition 0.35% VDD_DEC and 0.38% VSS; top 1.917% VDD_AON (open), 1.85% VSS and 1.38% VDD_DEC; 2.40% on the always-on path at 1.25 times peak | sign-off `ir`, `flow/checks/ir_per_rail.tcl`, `flow/checks/ir_decoder_flat.tcl` |
| solver | 30 iterations within 55 cycles | 32 cycles with load and unload | `tests/solver` |
| latency, last deskewed beat to the strobe for the last block | constant, at most 125 cycles | 100 cycles in every bench run | bench |
| mean cycles between codewords at full input rate | at most 55 | 55.00 | bench run `workload` |
| SLVT share | at most 35% of cells | 18.3% top, 27.8% partition, 24.3% together | `flow/checks/slvt_share.tcl` |
| final-netlist simulations | pass | pass on runs 32 and 33: decoder off with its outputs unknown, reset and release against the model, BIST on all ten macros | `make netlist-checks` |
| die area at freeze | at most 27,165 um2 top and 14,537 um2 partition | 371.25 by 73.17 um (27,164 um2) and 208.008 by 69.882 um (14,536 um2) | sign-off `goals` |
| insertion delay at the top's port registers, a project figure (specification, section "Clocks") | 270 ps at every corner | `clk` 250.8 to 277.2 ps at SS, open; `axi_clk` 236.8 to 247.1 ps; at most 190.7 ps at FF | `flow/checks/clocks.tcl` |

Flat timing reads both final netlists with their parasitics. TNS is 0 in every mode and
corner.

| mode | setup SS (ps) | hold SS (ps) | setup FF (ps) | hold FF (ps) |
|---|---|---|---|---|
| dec_on | 62.8 | 25.2 | 258.5 | 9.9 |
| dec_off | 62.8 | 25.2 | 283.3 | 9.9 |
| capture | 62.8 | 25.2 | 258.5 | 9.9 |
| shift | 5,246.1 | 32.8 | 5,563.8 | 10.5 |

## Sign-off

| check | rs_decoder, run 33 | trig_slice, run 32 |
|---|---|---|
| `signoff run` | SIGNOFF PASS, 29 checks, also with `--release` | SIGNOFF FAIL: 26 passed, `ir`, `levels` and `record` failed |
| worst slew, and clock-pin slew at TT | 287.6 ps, 28.7 ps | 286.7 ps, 26.1 ps |
| power at the workload | 42.7 mW | 106.6 mW with the partition |
| scan shift through every chain, decoder on and off | pass, 4 chains | pass, 8 chains |
| four-state reset check, decoder-off simulation | pass | pass, all 150 clamp outputs known |
| flat timing, SLVT share, utilization | pass | pass |
| IR per rail (`flow/checks/ir_per_rail.tcl`) | pass | fails on the top's share of `VDD_AON` |
| clock check (`flow/checks/clocks.tcl`) | reported only | fails at SS on the `clk` port registers |
| hand-off views and their check | | pass, 622 port slacks within 5.7 ps at SS and 6.4 ps at FF of flat timing |

The bench and mutants were judged by sign-off in run 33 and run 34 with the bench of the
present commit, eleven runs at the top, the same runs through the top for the partition,
and a bench of `rs_decoder` alone on its own ports.

| function | rs_decoder | trig_slice |
|---|---|---|
| coverage, lines and branches | 98.9%, 97.4% | 99.3%, 98.4% |
| mutants caught, whole draw and control draw | 93.3%, 95% | 90%, 90% |
| survivors | 5, 9, 95 | 2, 11, 16, 90, 107 |

Each project check has a failing case that ran and was refused (`make netlist-checks-bad`,
`make layout-checks-bad`, `make handoff-check-bad`, and the floorplan check's in the test
command).

## Open items

Listed in `signoff/pending`:

- `trig_slice:ir:drop/VDD_AON`, 1.917% against the top's share of 1.9%. The always-on
  rails sit at about 10 mV over the lane front and its four deskew SRAMs, between the
  `VDD_AON` bumps, and the SRAM leaf buffers add about 3 mV. The requirement's 3% at 1.25
  times peak is met on that rail (2.40%), since no partition share is drawn from it, but
  the locked share holds.
- `clock_insertion`, the project's 270 ps at the top's port registers, against 277.2 ps on
  run 32. Together with sign-off's port skew it leaves a band of about 235 to 270 ps. A
  shorter partition tree, which would lower the mean that the top balances to, is the
  likely fix (`runs/clock-trees.rst`).
- `trig_slice:record`, one more timing exception than run 28 recorded, since `dec_off` now
  holds the clamp enables at the isolation register's output. It is recorded once the top
  is signed off.
- `mutant_proofs`. The top's mutants 19 and 98 are caught by the `drain` and `wrap` runs,
  and the partition's 8, 94 and 109 by the bench of `rs_decoder` alone. The top's 16 and the
  partition's 9 and 95 are proved to change no port of their level (`make mutant-proofs`).
  The proofs of the top's 2, 11, 90 and 107 and of the partition's 5 are undecided after
  1,800 s and count as failed. The top's 2 and 90 part only at the model of a deskew SRAM,
  which cannot carry a different write, and 11 and 107 change what a deskew FIFO holds
  after a BIST start during a codeword, which the specification leaves open.

Not yet shown by a run:

- No whole `make signoff` of the present commit has run. Run 32 was built from a clone of
  commit 789d21a, whose flow for the top equals the present one, and signed off with the
  bench of that commit.
- The project's checks, the final-netlist simulations and the hand-off views of run 32 ran
  afterwards with the scripts of the present commit, each by its own make target.
- Release 1.0 is not tagged, since the top is not signed off.

Weaknesses seen and not yet answered:

- The ECO stage routes the whole level again, and the top's stage has not run with the
  load split (`runs/eco-route.rst`).
- The `axi_clk` root balance adds a `BUFx4` of about 24 ps at a time against a 10 ps
  window, so it can overshoot and then delay `clk`. Commit 1fb94f9 chose the flavour of
  each step, and was taken back with the subtree.
- Since the AXI fix, `axi_aresetn` gates the slave's write directly, so it reaches every
  configuration register's enable through logic. It is the one input port that does not
  end on a register.
- The timing model of the hand-off carries no derate on its input arcs, keeps only the
  latest clock-to-output arc of each output and assumes an ideal edge at its clock pins.
  OpenROAD's `read_upf` stops at the UPF's supply commands, so the hand-off target checks
  those names with a script of its own (`doc/integration.rst`).
- Finding R4 (isolation registers out of the chains) is covered by the scan shift
  simulation on the final netlists only.
- The top's VSS join draws every always-on M8 VSS segment on to the partition's edge, so
  some joins run over SRAMs on M8, on VSS only.

## Use

Required tools: `signoff` (the project's sign-off command), OpenROAD-flow-scripts with the
ASAP7 platform, Yosys with `read_slang`, Verilator 5, Icarus Verilog 13, sby and yosys-abc,
KLayout, Python 3.11, tclsh, GNU Make 4.4, and ImageMagick for `make pictures`.

| command | what it does |
|---|---|
| `make ci` | the test command, on eight threads: the bench with its mutants and coverage under `signoff` at both levels, `rs_decoder` to global placement with its scan chains, `signoff --early` on both levels, the floorplan check and its failing case, the model tests, and the four-state RTL checks and their failing cases |
| `make test` | the checks that need no layout: the model tests, the solver, decoder and unit benches, the bench with its mutants and coverage at both levels, and the four-state RTL checks |
| `make layout` | both levels to GDS: the partition, its ECO and its views, then the top and the bump table |
| `make signoff` | `make layout`, a whole `signoff run` of each level, the netlist and layout checks, and the hand-off views and their check, each check with its failing case |
| `make handoff` | the hand-off views in `build/handoff`: GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, the SDC of each mode, UPF and bump table |
| `make netlist-checks`, `make layout-checks`, `make handoff-check` | the project's checks after `make layout`, and with `-bad` their failing cases |
| `make trig_slice-function`, `make rs_decoder-function` | one level's bench with its mutants and coverage under `signoff`, on `BENCH_CORES` threads |
| `make mutant-proofs` | equivalence proofs at the level's ports for the mutants that no bench run reaches, and the failing case of the script |
| `make rs_decoder-eco`, `make trig_slice-eco` | the ECO stage on a level's routed database, and `make rs_decoder-eco-install` to make the partition's result its final database |

The test command took 23.9 minutes on a clean clone of commit 2c7ce8b, on eight threads of
a machine shared with other runs, and 23.2 minutes on a clean clone of commit 1c069c2 with
the longer bench. The whole `make signoff` of commit 1fb94f9 took 285 minutes on a clean
clone: 120 minutes to the partition's views, 112 minutes for the top's layout beside the
partition's sign-off, then the top's sign-off and the project's checks. Build products go to `build/`. The documents are `doc/specification.rst`,
`doc/interface.rst`, `doc/integration.rst` and `doc/design_review.rst`, and the run records
are in `runs/`.
