# Alkalurops-FEC

Alkalurops-FEC is the RS(544,514) FEC-aware Ethernet trigger slice of an oscilloscope
trigger ASIC, in ASAP7 at 1.125 GHz. It takes one 100GBASE-R port as four FEC lanes, locks
to the alignment markers, deskews the lanes, corrects every codeword, rebuilds the 66-bit
blocks and raises a strobe when a block sequence or an FEC event matches. The last 256 block
beats are kept in a capture buffer that is read over AXI4-Lite. The decoder is a hardened
partition (`rs_decoder`) on its own rail, which the board switches off when the scope
triggers on raw data. The top (`trig_slice`) is the hand-off block.

![trig_slice run 42 routed, rs_decoder to the east under its M9 straps](doc/images/trig_slice_routed.png)

## Status

Both levels give SIGNOFF PASS, and every project script passes. Every figure below comes
from commit 24d8308, at which the sign-off steps of `make signoff` ran on runs 37
(`rs_decoder`) and 42 (`trig_slice`). The layouts were built in steps before them, the
partition at 5248b39 and the top at d608581 and b533d1f, whose layout inputs equal
24d8308's (`runs/closure-flow.rst`). The layout checks ran again at 62019b9 on the same
databases, as did the netlist and hand-off checks. No whole `make signoff` of release 1.2
from a clean checkout has run to its end.

- `rs_decoder`, run 37: SIGNOFF PASS with 29 checks, and again with `--release`. The
  partition is unchanged since release 1.0, and its figures equal run 35's.
- `trig_slice`, run 42, the top's port-register swap on run 41: SIGNOFF PASS with 30
  checks, and again with `--release`.
- Every project script passes on runs 37 and 42, and each refused its failing cases.

## Releases

Each release is named by its commit. No release is tagged.

| release | commit | content |
|---|---|---|
| 1.0 | 5248b39 | the first hand-off, on runs 35 and 36 |
| 1.1 | 05aaeb9 | three RTL faults of the top mended, each with a bench test, the top laid out again (runs 39 and 40), the tree step's port-register flavours, a finer `axi_clk` root balance, the top's ECO stage in its layout, and the points that "Interface of trig_slice" left open |
| 1.2 | 62019b9 | the sequencer starts again at step 0 on a changed `SEQUENCE` value, with a bench test, the top laid out again (runs 41 and 42) with a port-register swap at the end of its layout, and the lane lead that the deskew FIFOs absorb |

Release 1.2 mends one fault of the always-on top. The sequencer kept its step across a
`SEQUENCE` write, so a step left by the old value could complete a sequence under the new
one, and a strobe followed on a stream that neither value can complete. A block beat that
meets a changed `SEQUENCE` value is now judged from step 0. The bench run `reconfigure` ends
with both cases of the fault, fails on release 1.1's RTL and passes on release 1.2's. The
partition is not changed. "Interface of trig_slice" now states the lead that a lane may run
ahead of the line rate as 40 words, cut to 19 words while `AM_SPACING` is 8 or 9, and the
specification's "Memories" derives it from every word that a deskew FIFO holds.

Release 1.2's layout ran at commits d608581 (run 41) and b533d1f (run 42), and its sign-off
steps at 24d8308. Commit 65d8daa changes only the pictures target, and 62019b9 orders each
check's failing cases after the check within `make signoff`, after which the layout checks
ran again on run 42 and passed. The commits after it add the run records and documents. The
hand-off views are listed in `doc/integration.rst`, and what stays open is under "Open
items". No ECO script or patch of an earlier release is left that the new layout does not
use.

## Closed

- Both levels pass sign-off, and every project script passes (runs 37 and 42).
- The sequencer's step across a `SEQUENCE` write, with a test that fails on release 1.1.
- The three faults of release 1.0 at the top, each with a test that fails on release 1.0.
- The points that "Interface of trig_slice" left open: write timing, byte strobes, counter
  and BIST fields, the capture start, BIST against traffic, the lane lead and the
  latency at the ports.
- The top's `clk` port registers, which routing left 1.5 ps over 270 ps on run 41, are
  brought under it by the port-register swap (`runs/clock-trees.rst`).
- The `axi_clk` root balance no longer overshoots the window, and the port registers of
  each clock are placed between sign-off's port skew and the project's 270 ps by the
  flavour of their subtrees (`runs/clock-trees.rst`).
- The earlier items of release 1.0 (the `VDD_AON` drop, the insertion at the port registers,
  the reset during an AXI write, the fixed outlines, the `dec_off` clamp hold and the caught
  and proved mutants), as `runs/closure-flow.rst` gives.

## Targets

Figures come from runs 37 and 42 at commit 24d8308. Flat timing and the project's layout
checks ran in the sign-off steps of `make signoff` and again at 62019b9.

| target | limit | measured | source |
|---|---|---|---|
| size as placed | about 52,000 cells with 8 comparators planned, 4 to 12 comparators accepted | 70,620 standard cells at placement, 46,063 partition and 24,557 top, ties counted and taps left out, with `N_CMP` = 4, four comparators | placed databases of both levels |
| setup at SS, 0.63 V, 100 C with 5% OCV, every mode | slack >= 0 | +57.6 ps partition, +68.8 ps top, +68.8 ps flat through both | sign-off `slack`, `flow/checks/flat_timing.tcl` |
| hold at FF, TT and SS, every mode | slack >= 0 | +9.6 ps partition, +7.9 ps top, +7.9 ps flat in every mode but `shift`, +11.2 ps in `shift` | the same |
| static IR drop at 1.25 times peak power | 3% per rail, shared as 1.9% top and 0.5% partition at the peak workload | partition 0.35% VDD_DEC and 0.38% VSS; top 1.75% VDD_AON, 1.84% VSS and 1.38% VDD_DEC; at most 2.30% on any path at 1.25 times peak | sign-off `ir`, `flow/checks/ir_per_rail.tcl`, `flow/checks/ir_decoder_flat.tcl` |
| solver | 30 iterations within 55 cycles | 32 cycles with load and unload | `tests/solver` |
| latency, last deskewed beat to the strobe for the last block | constant, at most 125 cycles | 100 cycles in every bench run | bench |
| mean cycles between codewords at full input rate | at most 55 | 55.00 | bench run `workload` |
| SLVT share | at most 35% of cells | 19.7% top, 27.8% partition, 24.8% together | `flow/checks/slvt_share.tcl` |
| final-netlist simulations | pass | pass: decoder off with its outputs unknown, reset and release against the model, BIST on all ten macros | `make netlist-checks` |
| die area, a goal set at freeze | at most 27,165 um2 top and 14,537 um2 partition | 371.25 by 73.17 um (27,164 um2) and 208.008 by 69.882 um (14,536 um2) | sign-off `goals` |
| insertion delay at the top's port registers, a project figure (specification, section "Clocks") | 270 ps at every corner | `clk` 248.6 to 265.7 ps and `axi_clk` 241.3 to 252.0 ps at SS, at most 175.0 ps at FF | `flow/checks/clocks.tcl` |
| port skew against the mean arrival of each clock's registers | 5% of the clock's period, 44.4 ps for `clk` | 36.8 ps at SS (`clk` mean 285.4 ps) | sign-off `clocks` |

Flat timing reads both final netlists with their parasitics. TNS is 0 in every mode and
corner.

| mode | setup SS (ps) | hold SS (ps) | setup FF (ps) | hold FF (ps) |
|---|---|---|---|---|
| dec_on | 68.8 | 26.1 | 242.0 | 7.9 |
| dec_off | 68.8 | 26.1 | 256.3 | 7.9 |
| capture | 68.8 | 26.1 | 242.0 | 7.9 |
| shift | 5,290.4 | 36.4 | 5,609.0 | 11.2 |

## Sign-off

| check | rs_decoder, run 37 | trig_slice, run 42 |
|---|---|---|
| `signoff run` | SIGNOFF PASS, 29 checks, also with `--release` | SIGNOFF PASS, 30 checks, also with `--release` |
| worst slew at SS, and clock slew | 275.5 ps, 28.7 ps | 249.7 ps, 35.2 ps |
| power at the workload | 42.7 mW | 106.6 mW with the partition |
| scan shift through every chain, decoder on and off | pass, 4 chains | pass, 8 chains |
| four-state reset check, decoder-off simulation | pass | pass, all 150 clamp outputs known |
| flat timing, SLVT share, utilization | pass | pass |
| IR per rail (`flow/checks/ir_per_rail.tcl`) | pass | pass |
| clock check (`flow/checks/clocks.tcl`) | reported only | pass |
| hand-off views and their check | | pass, 622 port slacks within 6.0 ps at SS and 6.5 ps at FF of flat timing |

The bench and mutants were judged by sign-off in runs 37 and 42. The top's bench has twelve
runs, the partition's eleven of them through the top, and `rs_decoder` has a bench of its
own on its own ports.

| function | rs_decoder | trig_slice |
|---|---|---|
| coverage, lines and branches | 98.9%, 97.4% | 99.3%, 98.4% |
| mutants caught, whole draw and control draw | 93.3%, 95% | 90%, 85% |
| survivors | 5, 9, 95 | 2, 11, 16, 90, 104, 108 |

Each project check has a failing case that ran and was refused (`make netlist-checks-bad`,
`make layout-checks-bad`, `make handoff-check-bad`, and the floorplan check's in the test
command).

## Open items

Listed in `signoff/pending`, its only row:

- `mutant_proofs`. The top's 16 and 104 and the partition's 9 and 95 are proved to change no
  port of their level (`make mutant-proofs`). The proofs of the top's 2, 11, 90 and 108 and
  of the partition's 5 are undecided after 1,800 s and count as failed. The top's 2 and 90
  part only at the model of a deskew SRAM, which cannot carry a different write, and 11 and
  108 change what a deskew FIFO holds after a BIST start during a codeword, which the
  specification leaves open.

Not run to its end:

- A whole `make signoff` of release 1.2 from a clean checkout. One started at commit 4f22fab
  repeated run 37's routed and ECO databases and run 41's placement and tree step bit for
  bit, passed the partition's sign-off, and was stopped in the top's detailed routing when
  the port-register swap was added.

Margins that are thin:

- The earliest `clk` port register leads the clock's mean by 36.8 ps against sign-off's
  44.4 ps, and the latest lies 4.3 ps under the project's 270 ps after the port-register
  swap. A change to either tree must be read against both (`runs/clock-trees.rst`).
- VSS at the top reads 1.84% against its 1.9% share, at the lane 3 deskew SRAM.
- Hold at FF is +7.9 ps at the top, inside the transcoder.

Weaknesses seen and not yet answered:

- The tree step judges the port-register flavours with a fixed offset between its estimate
  and routing, measured on run 38 alone. Run 41 came 13.0 ps short of the predicted margin
  to 270 ps under one branch buffer, which the port-register swap then corrected, and the
  cause of that branch's delay was not read.
- The flat decoder IR check read 16.9% once in the sign-off steps of run 42, since its
  failing cases then ran beside it in the same scratch folder, and 1.687% when run again
  alone. `make signoff` now orders them (commit 62019b9). In that order at 62019b9 on run
  42, the layout, netlist and hand-off checks passed, and the layout and hand-off checks'
  failing cases were refused again. The netlist checks' failing cases were refused only in
  the side-by-side steps at 24d8308, and their ordered run was stopped unfinished.
- When a switch to corrected loses its first codeword, the next corrected codeword of any
  number is taken. A stream in which only that codeword is lost while the codewords after it
  leave the decoder whole cannot be driven by BIST or a lane restart, so that case has no
  test.
- The ECO stage routes the whole level again from its kept guides, so each use of it is a
  new detailed route (`runs/eco-route.rst`).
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
| `make layout` | both levels to GDS: the partition, its ECO and its views, then the top, its ECO, its port-register swap and the bump table |
| `make signoff` | `make layout`, a whole `signoff run` of each level, the netlist and layout checks, and the hand-off views and their check, each check with its failing case |
| `make handoff` | the hand-off views in `build/handoff`: GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, the SDC of each mode, UPF and bump table |
| `make netlist-checks`, `make layout-checks`, `make handoff-check` | the project's checks after `make layout`, and with `-bad` their failing cases |
| `make trig_slice-function`, `make rs_decoder-function` | one level's bench with its mutants and coverage under `signoff`, on `BENCH_CORES` threads |
| `make mutant-proofs` | equivalence proofs at the level's ports for the mutants that no bench run reaches, and the failing case of the script |
| `make rs_decoder-eco`, `make trig_slice-eco` | the ECO stage on a level's routed database, and `make rs_decoder-eco-install` or `make trig_slice-eco-install` to make its result the level's final database, and `make trig_slice-port-swap` with its `-install` for the top's late port registers |

The test command took 26 minutes on a clean clone of commit 65d8daa with an empty home
folder, on eight threads beside sign-off runs. On this machine the partition took 68
minutes to its views, the top 56 minutes from its floorplan to GDS and its ECO stage 58
minutes alone, and the top's sign-off 35 to 45 minutes beside other runs. Build products go to `build/`. The documents
are `doc/specification.rst`, `doc/interface.rst`, `doc/integration.rst` and
`doc/design_review.rst`, and the run records are in `runs/`.
