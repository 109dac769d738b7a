# Alkalurops-FEC

Alkalurops-FEC is the RS(544,514) FEC-aware Ethernet trigger slice of an oscilloscope
trigger ASIC, in ASAP7 at 1.125 GHz. It takes one 100GBASE-R port as four FEC lanes, locks
to the alignment markers, deskews the lanes, corrects every codeword, rebuilds the 66-bit
blocks and raises a strobe when a block sequence or an FEC event matches. The last 256 block
beats are kept in a capture buffer that is read over AXI4-Lite. The decoder is a hardened
partition (`rs_decoder`) on its own rail, which the board switches off when the scope
triggers on raw data; the top (`trig_slice`) is the hand-off block.

![trig_slice routed, rs_decoder to the east under its M9 straps](doc/images/trig_slice_routed.png)

Both levels have been taken to GDS and through a whole `signoff run`. Neither is signed off.
`rs_decoder` passes every check but `ir`. The top passes its timing in every mode and corner,
its DRC and its mutants, and fails on its ground join to the partition, its IR drop, two
slews and one netlist run of its bench.

Every layout and sign-off figure below comes from the databases that the flow of commit
89babd0 built from the RTL of commit 245165a: run 10 for `rs_decoder` and run 11 for
`trig_slice` in `runs/runs.rst`, with sign-off's figures in `runs/signoff.csv`. The project's
own checks (`tests/scan`, `tests/netlist`, `tests/xsim`, `flow/checks`) ran on those same
databases with their scripts as of commit 1c4af30, and the solver, bench and RTL figures
come from the test command at commit 1c4af30.

## Targets

| target | limit | measured | source |
|---|---|---|---|
| setup at SS, 0.63 V, 100 C with 5% OCV, every mode | slack >= 0 | +22.4 ps partition, +28.3 ps top, +22.4 ps flat across both | sign-off, runs 10 and 11; `flow/checks/flat_timing.tcl` |
| hold at FF (and TT, SS), every mode | slack >= 0 | +6.1 ps partition, +7.0 ps top, +6.1 ps flat | sign-off, runs 10 and 11; flat timing |
| SLVT share | at most 35% of cells | 14.0% top, 26.2% partition, 21.6% together (final) | `flow/checks/slvt_share.tcl` |
| static IR drop at 1.25 times peak | 3% per rail (1.9% top, 0.5% partition at peak) | at the workload (the peak): top 7.69% on VDD_AON and 4.75% on VDD_DEC, partition 1.61% on VDD_DEC and 1.58% on VSS, each over its share; at 1.25 times that, 9.6% on VDD_AON and (4.75 + 1.61) x 1.25 = 8.0% on VDD_DEC against 3%; the top's VSS not computed, since it is in two pieces | sign-off `ir`, runs 10 and 11; `flow/checks/ir_per_rail.tcl` fails for want of the top's VSS result |
| solver cycles | 30 iterations within 55 cycles | 32 cycles including load and unload | `tests/solver` |
| power at the workload | none | 103.9 mW top with the partition, 42.1 mW partition | sign-off `power`, runs 10 and 11 |
| clock skew and insertion at SS | none in the requirements; the project reads 44.4 ps and 270 ps | top `clk` 76.0 ps and 378.7 ps, `axi_clk` 369.0 ps insertion, partition 58.2 ps and 317.0 ps, both levels together 169.1 ps and 471.9 ps; sign-off's port-register skew 29.5 ps partition, 14.5 ps top (passes) | `flow/checks/clocks.tcl`, sign-off `clocks` |
| latency, last deskewed beat to the strobe for the last block | constant, at most 125 cycles | 100 cycles in every bench run, also on the combined final netlists | bench, `tests/netlist` |
| mean cycles between codewords at full input rate | at most 55 | 55.00 | bench run `workload` |
| size | about 52,000 cells | 77,120 placed: 48,593 in the partition and 28,527 at the top, repair and hold buffers included | `flow/checks/slvt_share.tcl` |
| starting utilization | 53% | 53.8% always-on, 53.2% partition; 58.0% and 53.6% at the end | `flow/checks/utilization.tcl` |
| final-netlist simulations (power-up, BIST, decoder off) | pass | workload, BIST and resets pass on both final netlists together; scan shift passes through all 12 chains; decoder off passes on both final netlists (no unknown reaches an always-on register or a port, raw triggering goes on); the four-state reset check fails on the netlists | `tests/netlist`, `tests/scan`, `tests/xsim` |

The placed size is 35% over the plan. The solver (21,500 cells) and the marker search at 32
bit offsets per lane account for most of it. `N_CMP` is at the low end of its range, and the
function is not cut; the specification corrects the planned size.

## Sign-off

| check | rs_decoder (run 10, ECO database) | trig_slice (run 11) |
|---|---|---|
| function: design, bench, coverage, mutants, gatesim | pass (lines 98.9%, branches 97.4%, mutants 90% and 85%) | bench, coverage and mutants pass; gatesim fails the power run on the final netlist |
| logic: size, equiv, rtl, structure, crossings | pass | pass (structure after the AXI bits were allowed, in a run of its own) |
| timing: slack, clocks, electrical, sdc, constrained, exceptions | pass | pass but electrical (two slews) |
| layout: placement, macros, grid, routing, power, ir | ir fails | grid, macros and routing fail on the ground join; ir fails |
| decks: drc, lvs | pass | drc passes; lvs fails on the ground join (a VSS open) |

## Closed and open

Closed in this pass: the partition's reset port (a register on `rst_n`, +165.8 ps at
placement), clock trees at both levels with the SRAMs on leaf buffers of their own and the
partition's clock gate on the clock port (`runs/clock-trees.rst`), routing of both levels with
no router violation, GDS of both, the partition's ECO stage (`flow/eco.tcl`), the bump plan
(`flow/bumps.tcl`, `doc/bumps.csv`) given to sign-off as feed points, and the project's own
checks with their failing cases.

Open, each listed in `signoff/pending`:

- the partition's IR drop, three times its share, at its delay-buffer macros;
- the top's ground join: the always-on M8 straps stop 0.08 um short of the partition's VSS
  pins, and an M8 join meets the partition's M8 obstruction, so the partition's M8 pins must
  reach its edge first;
- the top's IR drop, four times its share on VDD_AON, with three bumps a rail;
- two slews of 367 ps against 320 ps at the top, on a port buffer and a hold buffer;
- the top's power run on the final netlist, whose scan_en toggling shifts the always-on
  chains while the bench expects no strobe;
- the four-state reset check on the netlists (the lane lock's `match_q` has no reset, and some
  scan chains end on registers without one);
- clock skew and insertion against the project's own readings of 44.4 ps and 270 ps.

Weaknesses seen and not yet answered:

- The bench's `resets` run fails with other values of `+seed`. The checker records
  `TRIGGER_ARM` only after the write's response, while the design applies it when `BVALID`
  rises; a block strobe in between is flagged. The design meets the specification; the
  bench's checker needs the fix, which is not made in this pass. A second checker fault
  compares a deskew start against a bound that depends on codewords not yet sent.
- The bench stops with a null dereference (`tb/trig_slice_tb.sv`, line 678) instead of
  BENCH FAIL when an unexpected strobe starts a deskew run early.
- `trig_fec_cause` is loaded from the enabled conditions only, while the interface says it
  gives both conditions whether or not each is enabled. No bench run catches it.
- The `sequencer` run does not catch a sequencer with its arm gate removed; `resets` does.
- `dec_off` holds `dec_iso_en` by case analysis, which stops at the isolation register, so
  that mode still times paths out of `u_dec`.
- Mutant survivors, six in the partition and eight at the top, each need a sharper test.

## Use

Required tools: `signoff` (the project's sign-off command), OpenROAD-flow-scripts with the
ASAP7 platform, Yosys with `read_slang`, Verilator 5, Icarus Verilog 13, Python 3.11, tclsh.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, unit checks, the bench and its mutants under `signoff`, the four-state RTL checks and their failing cases, `rs_decoder` to global placement, `signoff --early` on both levels, the floorplan check and its failing case |
| `make test` | the checks that need no layout |
| `make layout` | both levels to GDS: the partition, its ECO, its views, the top and the bump table |
| `signoff run signoff/rs_decoder.toml`, then `signoff/trig_slice.toml` | sign-off of each level after `make layout` |
| `make netlist-checks`, `make netlist-checks-bad` | scan shift, combined final-netlist simulation and four-state checks, and their failing cases |
| `make layout-checks`, `make layout-checks-bad` | flat timing, SLVT share, utilization, clock skew and insertion, IR per rail, and their failing cases |

`make layout` takes about three hours on 8 threads, most of it in detailed routing, so the
test command stops at global placement. Build products go to `build/`. The documents are
`doc/specification.rst`, `doc/interface.rst`, `doc/integration.rst` and
`doc/design_review.rst`; run records are in `runs/`.
