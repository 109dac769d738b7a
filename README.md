# Alkalurops-FEC

Alkalurops-FEC is the RS(544,514) FEC-aware Ethernet trigger slice of an oscilloscope
trigger ASIC, in ASAP7 at 1.125 GHz. It takes one 100GBASE-R port as four FEC lanes, locks
to the alignment markers, deskews the lanes, corrects every codeword, rebuilds the 66-bit
blocks and raises a strobe when a block sequence or an FEC event matches. The last 256 block
beats are kept in a capture buffer that is read over AXI4-Lite. The decoder is a hardened
partition (`rs_decoder`) on its own rail, which the board switches off when the scope
triggers on raw data. The top (`trig_slice`) is the hand-off block.

![trig_slice run 36 routed, rs_decoder to the east under its M9 straps](doc/images/trig_slice_routed.png)

## Status

Both levels give SIGNOFF PASS, and every project script passes. The specification asks
for both from one `make signoff`. In the one that ran, the top's `record` failed on a
figure that had improved, and the top's SIGNOFF PASS comes from `signoff run` on the same
build once the figure was recorded.

Runs 35 (`rs_decoder`) and 36 (`trig_slice`) are one whole `make signoff` of commit 98fad3f
on a clean clone. The clone started at commit 0eed125 and was brought to 98fad3f before the
top's tree step, the only step that reads the one file changed between them
(`runs/closure-flow.rst`).

- `rs_decoder`, run 35: SIGNOFF PASS with 29 checks, and again with `--release`. Its
  figures equal runs 31 and 33.
- `trig_slice`, run 36: 29 checks passed in the run, and `record` failed on setup slack,
  which had improved by 18.1 ps against 17.8 ps allowed. The slack figures were recorded
  (commit 8ba9838), and `signoff run` on the same build then gave SIGNOFF PASS with 30
  checks, and again with `--release`.
- Every project script passes on runs 35 and 36, and each refused its failing cases.

## Release 1.0

The tag `v1.0` marks the commit that carries this README. It holds the RTL, the bench, the
flow of both levels and the hand-off target, which `make layout` and `make handoff` rebuild
from a clean checkout. It rests on runs 35 and 36, whose commit 98fad3f differs from it only
in the recorded sign-off figures (`runs/signoff.csv`) and the documents. A whole
`make signoff` of the tagged commit itself has not run. The hand-off views of run 36 are
listed in `doc/integration.rst`, and what stays open is under "Open items".

## Closed

- Both levels pass sign-off, and every project script passes (runs 35 and 36).
- The `VDD_AON` drop at the top (1.917% on run 32, 1.757% now), since the SRAM leaf buffers
  stand on their supply straps.
- The insertion delay at the top's port registers, which now meets both the project's
  270 ps and sign-off's port skew.
- The top's `record`, with the exception that `dec_off` added and run 36's slack figures.
- The reset during an AXI write (finding V1), the fixed outlines, the `dec_off` clamp hold,
  the restated clock readings, the caught and proved mutants, and the test command's time,
  as `runs/closure-flow.rst` gives.
- The hand-off views and their check, and the integration notes from run 36.

## Targets

Figures come from runs 35 and 36 (commit 98fad3f). Flat timing and the project's layout
checks ran inside that `make signoff`.

| target | limit | measured | source |
|---|---|---|---|
| setup at SS, 0.63 V, 100 C with 5% OCV, every mode | slack >= 0 | +57.6 ps partition, +79.2 ps top, +79.2 ps flat through both | sign-off `slack`, `flow/checks/flat_timing.tcl` |
| hold at FF, TT and SS, every mode | slack >= 0 | +9.6 ps partition, +9.6 ps top, +4.1 ps flat in `shift` and +9.6 ps in the other modes | the same |
| static IR drop at 1.25 times peak power | 3% per rail, shared as 1.9% top and 0.5% partition at the peak workload | partition 0.35% VDD_DEC and 0.38% VSS; top 1.76% VDD_AON, 1.84% VSS and 1.38% VDD_DEC; at most 2.31% on any path at 1.25 times peak | sign-off `ir`, `flow/checks/ir_per_rail.tcl`, `flow/checks/ir_decoder_flat.tcl` |
| solver | 30 iterations within 55 cycles | 32 cycles with load and unload | `tests/solver` |
| latency, last deskewed beat to the strobe for the last block | constant, at most 125 cycles | 100 cycles in every bench run | bench |
| mean cycles between codewords at full input rate | at most 55 | 55.00 | bench run `workload` |
| SLVT share | at most 35% of cells | 18.4% top, 27.8% partition, 24.3% together | `flow/checks/slvt_share.tcl` |
| final-netlist simulations | pass | pass: decoder off with its outputs unknown, reset and release against the model, BIST on all ten macros | `make netlist-checks` |
| die area at freeze | at most 27,165 um2 top and 14,537 um2 partition | 371.25 by 73.17 um (27,164 um2) and 208.008 by 69.882 um (14,536 um2) | sign-off `goals` |
| insertion delay at the top's port registers, a project figure (specification, section "Clocks") | 270 ps at every corner | `clk` 238.2 to 257.0 ps and `axi_clk` 241.8 to 248.1 ps at SS, at most 170.6 ps at FF | `flow/checks/clocks.tcl` |
| port skew against the mean arrival of each clock's registers | 44.4 ps | 40.4 ps at SS (`clk` mean 278.7 ps) | sign-off `clocks` |

Flat timing reads both final netlists with their parasitics. TNS is 0 in every mode and
corner.

| mode | setup SS (ps) | hold SS (ps) | setup FF (ps) | hold FF (ps) |
|---|---|---|---|---|
| dec_on | 79.2 | 29.1 | 253.1 | 9.6 |
| dec_off | 79.2 | 29.1 | 253.1 | 9.6 |
| capture | 79.2 | 29.1 | 253.1 | 9.6 |
| shift | 5,255.0 | 27.0 | 5,568.2 | 4.1 |

## Sign-off

| check | rs_decoder, run 35 | trig_slice, run 36 |
|---|---|---|
| `signoff run` | SIGNOFF PASS, 29 checks, also with `--release` | 29 passed, `record` failed on setup slack; SIGNOFF PASS with 30 checks after recording, also with `--release` |
| worst slew at SS, and clock slew | 275.5 ps, 28.7 ps | 283.7 ps, 35.3 ps |
| power at the workload | 42.7 mW | 106.5 mW with the partition |
| scan shift through every chain, decoder on and off | pass, 4 chains | pass, 8 chains |
| four-state reset check, decoder-off simulation | pass | pass, all 150 clamp outputs known |
| flat timing, SLVT share, utilization | pass | pass |
| IR per rail (`flow/checks/ir_per_rail.tcl`) | pass | pass |
| clock check (`flow/checks/clocks.tcl`) | reported only | pass |
| hand-off views and their check | | pass, 622 port slacks within 5.6 ps at SS and 6.3 ps at FF of flat timing |

The bench and mutants were judged by sign-off in runs 35 and 36, eleven runs at the top, the
same runs through the top for the partition, and a bench of `rs_decoder` alone on its own
ports.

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

- `mutant_proofs`. The top's mutants 19 and 98 are caught by the `drain` and `wrap` runs,
  and the partition's 8, 94 and 109 by the bench of `rs_decoder` alone. The top's 16 and the
  partition's 9 and 95 are proved to change no port of their level (`make mutant-proofs`).
  The proofs of the top's 2, 11, 90 and 107 and of the partition's 5 are undecided after
  1,800 s and count as failed. The top's 2 and 90 part only at the model of a deskew SRAM,
  which cannot carry a different write, and 11 and 107 change what a deskew FIFO holds
  after a BIST start during a codeword, which the specification leaves open.

Margins that are thin:

- The earliest `clk` port register leads the clock's mean by 40.4 ps against sign-off's
  44.4 ps, and the latest lies 13 ps under the project's 270 ps. A change to either tree
  must be read against both (`runs/clock-trees.rst`).
- VSS at the top reads 1.84% against its 1.9% share, at the lane 3 deskew SRAM.
- Hold in `shift` at FF is +4.1 ps in flat timing at `axi_bready`.

Weaknesses seen and not yet answered:

- The ECO stage routes the whole level again, and the top's stage has not run with the
  load split (`runs/eco-route.rst`).
- The `axi_clk` root balance adds a `BUFx4` of about 24 ps at a time against a 10 ps
  window, so it can overshoot and then delay `clk`.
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
partition's sign-off, then the top's sign-off and the project's checks. That of commit
98fad3f took 246 minutes. Build products go to `build/`. The documents are `doc/specification.rst`,
`doc/interface.rst`, `doc/integration.rst` and `doc/design_review.rst`, and the run records
are in `runs/`.
