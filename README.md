# Alkalurops-FEC

Alkalurops-FEC is the RS(544,514) FEC-aware Ethernet trigger slice of an oscilloscope
trigger ASIC, in ASAP7 at 1.125 GHz. It takes one 100GBASE-R port as four FEC lanes, locks
to the alignment markers, deskews the lanes, corrects every codeword, rebuilds the 66-bit
blocks and raises a strobe when a block sequence or an FEC event matches. The last 256 block
beats are kept in a capture buffer that is read over AXI4-Lite. The decoder is a hardened
partition (`rs_decoder`) on its own rail, which the board switches off when the scope
triggers on raw data. The top (`trig_slice`) is the hand-off block.

![trig_slice routed, rs_decoder to the east under its M9 straps](doc/images/trig_slice_routed.png)

Both levels are signed off. `rs_decoder` run 14 gives SIGNOFF PASS with all 27 applicable
checks, and `trig_slice` run 17 gives SIGNOFF PASS with all 29. The drop limits are met at
both levels. Three items of the project's own checks still fail, and the ECO stage leaves
slew misses after its route. Each is listed below and in `signoff/pending`.

The RTL is frozen at commit 3dd4c87. At the freeze the die outline is 371.25 by 73.17 um,
27,164 um2, derived at 53% starting utilization (specification, section "Floorplan"). The
frozen content starts at 52.7% in the always-on region and 53.2% in the partition. After
the freeze an RTL change needs a reason from a report, a review or a failing test.

Figures of `rs_decoder` come from run 14 in `runs/runs.rst` and figures of `trig_slice` from
run 17. Run 14 was built by the flow of commit 78f6163 and run 17 by that of commit 8af7e39,
both from the frozen RTL. Run 14 was judged by a whole `signoff run` with the configuration
of commit 78f6163, and run 17 with that of commit 8af7e39. The project's netlist and layout
checks named below ran on runs 14 and 17 with the scripts of commit 8af7e39. The bench,
coverage and mutant figures come from those sign-off runs. The flow's later change to the
partition's chain ends (commit bede7e4) is in no routed run yet.

## Targets

| target | limit | measured | source |
|---|---|---|---|
| setup at SS, 0.63 V, 100 C with 5% OCV, every mode | slack >= 0 | +18.0 ps partition (run 14); +19.5 ps top (run 17), at the scan-out port; +18.0 ps flat through both levels | sign-off `slack`; `flow/checks/flat_timing.tcl` |
| hold at FF (and TT, SS), every mode | slack >= 0 | +13.8 ps partition; +5.6 ps top; +5.6 ps flat | sign-off `slack`; `flow/checks/flat_timing.tcl` |
| static IR drop at 1.25 times peak | 3% per rail (1.9% top, 0.5% partition at the workload, which is the peak) | partition 0.32% on VDD_DEC and 0.36% on VSS; top 1.74% on VDD_AON, 1.88% on VSS and 1.36% on VDD_DEC; at 1.25 times, 2.17% VDD_AON, 2.35% VSS, 2.09% on the VDD_DEC path; flat through both grids 2.14% VDD_DEC and 1.98% VSS | sign-off `ir`; `flow/checks/ir_per_rail.tcl`, `flow/checks/ir_decoder_flat.tcl` |
| solver cycles | 30 iterations within 55 cycles | 32 cycles including load and unload | `tests/solver` |
| latency, last deskewed beat to the strobe for the last block | constant, at most 125 cycles | 100 cycles in every bench run and in the final-netlist runs | bench, `tests/netlist` |
| mean cycles between codewords at full input rate | at most 55 | 55.00 | bench run `workload` |
| power at the workload | none | 42.1 mW partition, 104.3 mW top with the partition | sign-off `power` |
| SLVT share | at most 35% of cells | 13.0% top, 26.6% partition, 21.5% together | `flow/checks/slvt_share.tcl` |
| starting utilization | 53% | 52.7% always-on, 53.2% partition; 56.6% and 53.4% at the end | `flow/checks/utilization.tcl` |
| coverage of the frozen RTL | 90% of lines and branches | passes at both levels | sign-off `coverage` |

Flat timing reads both final netlists with their parasitics, with propagated clocks through
the partition. Its worst setup is the partition's own path in every functional mode at SS,
and its worst hold is the path from `u_capture.stop` to `u_registers/control[1]` at the top
at FF.

| mode | setup SS (ps) | hold SS (ps) | setup FF (ps) | hold FF (ps) |
|---|---|---|---|---|
| dec_on | 18.0 | 30.4 | 211.5 | 5.6 |
| dec_off | 18.0 | 30.4 | 211.5 | 5.6 |
| capture | 18.0 | 30.4 | 211.5 | 5.6 |
| shift | 5,599.8 | 21.4 | 5,779.7 | 5.6 |

TNS is 0 in every mode and corner.

## Sign-off

| check group | rs_decoder (run 14) | trig_slice (run 17) |
|---|---|---|
| function: design, bench, coverage, mutants, gatesim | pass | pass |
| logic: size, equiv, rtl, structure, crossings | pass | pass |
| timing: sdc, constrained, exceptions, corners, parasitics, slack, clocks | pass | pass |
| timing: electrical | pass, worst slew 311.4 ps | pass, worst slew 264.2 ps |
| layout: placement, macros, grid, routing, power, ir | pass | pass |
| decks: drc, lvs | pass | pass |
| project: levels, goals | not applicable | pass |

## Project checks on runs 14 and 17

| check | result |
|---|---|
| scan shift through all eight chains, decoder on and off (`tests/scan`) | pass |
| final-netlist runs `workload`, `bist` and `resets` against the reference model (`tests/netlist`) | pass |
| four-state reset check of the final netlists (`tests/xsim/reset_check.sh`) | fails, up to 4 of 150 clamp outputs unknown |
| decoder off with its outputs unknown (`tests/xsim/decoder_off.sh`) | pass, 24 raw strobes and no unknown in always-on state or at any output |
| flat timing, every mode and corner | pass |
| SLVT share, IR per rail, flat drop of the decoder rails | pass |
| utilization per region | pass, 52.7% always-on and 53.2% partition at the start |
| clock skew and insertion against 44.4 ps and 270 ps | fails, 183.4 ps and 491.7 ps through both levels at SS |

The scan, final-netlist, decoder-off and layout checks also ran on their failing cases
(`make netlist-checks-bad`, `make layout-checks-bad`) and rejected each of them. The reset
check's failing cases ran on the RTL only, in the test command.

## Closed and open

Closed in runs 14 to 17:

- The always-on region's starting utilization, from 54.5% to 52.7%. The top's floorplan now
  lengthens the 5:1 strip in steps of 5.4 um, the pitch of its M7 and M9 straps, until the
  always-on content fits at 53%, and the partition keeps its outline
  (`runs/always-on-utilization.rst`).
- The top's slew, from 334.2 ps on four pins to a worst of 262.0 ps on run 16 and 264.2 ps
  on run 17. Timing repair at global route had removed buffers and added hold buffers after
  the slew repair, and routing raised slews up to 1.37 times their global-route estimate. The top's global-route stage
  now ends with one more slew repair 30% below the limits and a hold repair after it
  (`runs/final-repair.rst`).
- The partition's slew, from 374.5 ps to 311.4 ps, by repairing 20% below the slew and load
  limits as the top does (`runs/slew-and-clock-gate.rst`).
- The top's scan-out output, from -3.0 ps to +40.9 ps on run 16 and +19.5 ps on run 17, by
  driving the partition's clock pin with an ICGx4 in place of an ICGx1. Its slew there fell
  from 319 ps to 85 ps, and setup and hold across the boundary both gained.
- The top's clock-pin slew, from 77.3 ps to 39.3 ps at TT on run 16 and 49.7 ps on run 17,
  by moving leaf buffers that the tree left at branch points to the centre of their
  registers.
- The flat drop check now rebuilds every strap over the partition's core. The one strap that
  reaches into the partition's margin is left out and named, which can only raise the drop.

Open, each listed in `signoff/pending`:

- four clamp outputs unknown after reset in the four-state netlist check, seen with the
  partition's scan outputs through their clamps, whose chains end on registers without reset.
  The register's kind does not tell: chain 3 ends on `u_kes/theta[310]`, a register with a
  synchronous clear, but that clear is the solver's `start`, not the reset. Since commit
  bede7e4 the stitching script ends each partition chain on a register that `rst_n` clears,
  found through the reset's buffers, inverters and pipeline registers. The partition placed
  by that flow, simulated with run 17's top, passes the check with all 150 clamp outputs
  known (`runs/chain-ends.rst`). Runs 14 and 17 predate it, and closing the item takes a
  rebuild of both levels;
- clock skew and insertion against the project's own readings of 44.4 ps and 270 ps, with
  183.4 ps and 491.7 ps through both levels at SS, and a skew of 88.5 ps through both levels
  and 48.2 ps on the top's `clk` at FF (`flow/checks/clocks.tcl`, run 17 with run 14);
- the ECO stage. Routing a routed database in place lost pin access points (DRT-1231) on
  untouched nets, in a session of its own too, so the stage now routes the whole level
  again on its kept guides (commit 8188c5d). On run 17 that route ended with no violation
  after 119 minutes, but it raised 46 input pins in `u_transcoder` to up to 345.2 ps against
  the 320 ps slew limit, which the stage does not check after routing (`runs/eco-route.rst`).

Weaknesses seen and not yet answered:

- The top's hold at FF is +5.6 ps and its `VSS` drop 1.88% against 1.9%, both on run 17.
  Flat timing agrees on the hold figure.
- The routed worst slew in the partition stands 2.7% under the limit. Its flow does not
  have the top's last slew repair at global route, since run 14 passes.
- The flow leaves `scan_en` free, so its setup repair keeps working on the partition clock
  gate's `SE` pin, which no sign-off mode times.
- The bench's view of TRIGGER_ARM allows a strobe anywhere between the arm write's
  acceptance and its response, so it cannot catch an arm applied a cycle late in that window.
- `write_control` marks the trigger armed even when an AXI reset dropped its write. No run
  does that now.
- Finding R4 (isolation registers out of the chains) is covered by the scan shift
  simulation on the final netlists only, since the bench no longer toggles `scan_en`.
- The `sequencer` run does not catch a sequencer with its arm gate removed; `resets` does.
- `dec_off` holds `dec_iso_en` by case analysis, which stops at the isolation register, so
  that mode still times paths out of `u_dec`.
- Mutant survivors, six in the partition and eight at the top, each need a sharper test.
- The top's VSS join draws every always-on M8 VSS segment on to the partition's edge, also
  those that an SRAM interrupts, so some joins run over SRAMs on M8. They are on VSS only.

## Use

Required tools: `signoff` (the project's sign-off command), OpenROAD-flow-scripts with the
ASAP7 platform, Yosys with `read_slang`, Verilator 5, Icarus Verilog 13, Python 3.11, tclsh.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, unit checks, the bench with its mutants and coverage under `signoff`, the four-state RTL checks and their failing cases, `rs_decoder` to global placement, `signoff --early` on both levels, the floorplan check and its failing case |
| `make test` | the checks that need no layout |
| `make layout` | both levels to GDS: the partition, its views, the top and the bump table |
| `make signoff` | `make layout`, a whole `signoff run` of each level, then the netlist and layout checks and their failing cases |
| `make netlist-checks`, `make netlist-checks-bad` | scan shift, combined final-netlist simulation and four-state checks, and their failing cases |
| `make layout-checks`, `make layout-checks-bad` | flat timing, SLVT share, utilization, clock skew and insertion, IR per rail, flat drop of the decoder rails, and their failing cases |
| `make rs_decoder-eco`, `make trig_slice-eco` | the ECO stage on a level's routed database, not part of `make layout`: repair, legalization of the new and resized cells, incremental global route, then a detailed route of the whole level on the kept guides in a session of its own; `ECO_HOLD_TEST=1` holds `scan_en` and `test_mode` at 0 while it repairs |

`make layout` takes about three hours on 8 threads, most of it in detailed routing, so the
test command stops at global placement. Build products go to `build/`. The documents are
`doc/specification.rst`, `doc/interface.rst`, `doc/integration.rst` and
`doc/design_review.rst`. Run records are in `runs/`.
