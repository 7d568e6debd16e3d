# Millinery-VRU: checkpoint voter and resync unit

The VRU is the hardened block that keeps three lockstepped RV32IM cores of a
radiation-tolerant satellite microcontroller in agreement. Every cycle it takes
one retire record from each core, folds it into that core's CRC-32C
signature, logs the old and new values in an undo log of 256 entries per core
(nine SRAM macros; 512 entries in the derivative `vru512`), and votes the
three signatures 2-of-3 every 128 retirements (256 in the derivative) and
before each I/O store. A minority core is rolled back, redone
from the majority and given the majority's registers; repeated disagreement
rolls back all cores and then requests a reset. The block is flat, in
sky130hd, at 75 MHz, with an APB3 port for control and status and spare cells
for a later metal-only respin.

![Routed layout](runs/routed_layout_96.png)

## Status

Release 5.0 (commit 5cc4051) is the last release: a stepping of both
levels, the base with a 256-entry log and the derivative `vru512` with 512
entries, with the restart rules and the abort rule below. Respin (a), which
awaits the customer's approval of I/O handling, stays a metal-only change
of each level (revision a).

The RTL of release 5.0 takes the fixes of DR-42 to DR-49, DR-51 and
DR-54 (specification, sections 3, 6 and 7). `rst_n` leaves a restart point
at the cores' reset PC `RESET_PC` (0x0000_1000, fixed at hardening), as
recoveries do, so a two-to-one vote at a strike count of 0 always starts a
minority resync, and a full rollback votes each core's restart PC from its
own closed interval, open interval or newest record before it takes another
core's. Only a failed vote is a strike: an aborted minority resync is
followed by a full rollback and an aborted full rollback requests a reset,
both with the strike count unchanged, and the STRIKES counter counts
failed votes only. Ports, register addresses, ID, cycle bounds and outlines
are those of release 4.0. The base is placed at a density of 0.30 and the
derivative at 0.28.

Run 100, the release run, was `make signoff THREADS=8 SIGNOFF_JOBS=12
SIGNOFF_ARGS=--release` on a clean clone of commit 5cc4051 with `build/`
empty, then `make handoff THREADS=8` (`runs/release_5_0.rst`). The base,
its revision a, the derivative and its revision a each gave SIGNOFF PASS
with the release bars (30, 31, 30 and 31 checks), every own check passed,
and the hand-off views of all four were written. The base's figures equal
run 97's. The derivative's route of one net into a macro's csb1 pin, which
dropped from met5 onto the pin and broke the antenna rule in run 97, is now
routed again below met5 by a step at the end of the routed stage.

The commits after release 5.0 add the bench part `signature_bits` (run
101; `runs/mutant_survivors.rst`, section 12), with no change to the RTL,
the constraints or the layout. The release's own bench does not hold it.

Releases, by commit:

| Release | Commit | Contents |
|---|---|---|
| 1.0 | 13d2d15 | base, revisions b (respin (b)) and ab ((b) then (a)) |
| 1.1 | a641961 | base as in 1.0, revisions bc ((b), its restitch, (c)) and abc (bc, then (a)), all full scan |
| 2.0 | 4dcecda | new base with (b), (c) and the fixes of DR-18 to DR-22; revision a ((a) on the 2.0 base) |
| 3.0 | bd3b1cc | the 2.0 base and its revision a unchanged; the derivative `vru512` and its revision a |
| 4.0 | 5b90da0 | new steppings of the base and of `vru512` with clock-gated read ports and idle registers, the base on the named-buffer tree; revision a of each (release run 73) |
| 5.0 | 5cc4051 | new steppings of the base and of `vru512` with the restart rules (a restart point at `RESET_PC` after `rst_n`, restart PCs voted from the agreeing cores) and the abort rule (only a failed vote is a strike); revision a of each (release run 100) |

A release is built from its own commit: `git checkout 5cc4051` (release
5.0), `git checkout 5b90da0` (release 4.0), `git checkout bd3b1cc` (release 3.0), `git checkout 4dcecda`
(release 2.0), `git checkout a641961` (release 1.1) or
`git checkout 13d2d15` (release 1.0), then `make signoff THREADS=8` with
`build/` empty.
Its documents, scripts and sign-off configuration are those of that commit.

The global router's overflow stays open in `signoff/pending`: the base ends
global routing 945 tracks over its adjusted capacity in run 96 (7,109 in
run 92, 2,725 in release 4.0), where the flow's rule is none before
detailed routing; detailed routing ends with no violation. The derivative's
global route ends with no overflow.

The first table gives each target of the specification against the
measured figures of the base and of its revision a, from release run 100,
whose figures equal run 97's, unless the row names another run.

| Target | Specification | Base | Revision a | Run |
|---|---|---|---|---|
| Sustained retirement | 1 per core per cycle | 1000 per 1000 cycles | 1000 per 1000 cycles | bench `+test=workload` |
| Vote latency | at most 5 cycles | 4 cycles | 4 cycles | bench |
| Minority resync, full interval of 128 | within 560 cycles | 302 cycles | 302 cycles | bench `+test=escalation,idle_start` |
| Full rollback, full interval of 128 | within 270 cycles | 172 cycles | 172 cycles | bench `+test=escalation,idle_start` |
| Power, sustained workload, ss | goal 96.7 mW, 15% below release 3.0 | 96.0 mW (113.8 mW in release 3.0, run 43) | 95.6 mW | sign-off |
| Setup, ss 1.60 V 100 C, 5% OCV, 0.4 ns | 13.333 ns (func), 50 ns (shift) | +0.718 ns func, +2.516 ns shift | +0.716 ns func, +2.516 ns shift | sign-off |
| Hold, ff and all corners, 50 ps | no violation | +0.093 ns (ff) | +0.093 ns (ff) | sign-off |
| Retire budgets: 5.3 ns in, 3.3 ns stall out | met | met, stall output +1.942 ns | met, stall output +1.945 ns | sign-off (sdc, slack) |
| Stall slack kept for the respin | 1.0 ns | 1.934 ns | 1.936 ns used after (a) | `make stall-slack`, `make respin-stall-slack` |
| Outline | about 1.3:1, 46% | core 1860.24 x 2418.08 um (1.30:1), 48.2% placed | unchanged | floorplan check |
| Size | about 32,000 cells (estimate) | 25,766 synthesized; 35,394 logic cells and 1,356 spare cells in the final layout | no cell added, removed or moved | sign-off size, `make spares` |
| Static IR drop | at most 3% per rail | 0.23% (3.61 mV), SRAM at 6 mW each | 0.23% | sign-off |
| Spare cells | 3% of standard-cell area, every type within 100 um | 3.13%, worst 93.5 um | 12 spare gates used by (a) | `make spares`, `make respin-gates` |
| Respin change size | each under 30 gates | n/a | (a) 12 spare gates, no flop | `make respin-gates` |
| Full scan | every flop on a chain, both modes | 9 chains, 6,550 flops, the 226 spare flops among them | unchanged, (a) uses no spare flop | `make scan-chains scan-shift` |
| Respin layers | li1 and below unchanged | n/a | XOR of 28 layers equal; frozen check passes | `make respin-xor`, sign-off |
| Respin equivalence | the revision equal to its patched RTL | n/a | proved (exit 0) | `make respin-eco` |
| Layers | met1 to met5, grid on met4 and met5 | as specified | as specified | sign-off, floorplan check |
| DRC and LVS | clean | 0 markers, LVS clean | 0 markers, LVS clean | sign-off |
| Global route overflow | none before detailed routing (flow rule) | 945 (run 96), open in `signoff/pending` | routes of the base | flow |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars, 30 checks; own checks pass | SIGNOFF PASS with the release bars, 31 checks; own checks pass | run 100 |

The second table gives the targets of the derivative, whose limits are
those of the base with the 32x512 macro, a log depth of 512, recovery
bounds scaled by the depth and its own outline, from release run 100
unless the row names another run.

| Target | Specification | `vru512` | Revision a | Run |
|---|---|---|---|---|
| Sustained retirement | 1 per core per cycle | 1000 per 1000 cycles | 1000 per 1000 cycles | bench `+test=workload` |
| Vote latency | at most 5 cycles | 4 cycles | 4 cycles | bench |
| Log depth | 512 entries | 512, measured from the interval clamp and the occupancy at a close | 512 | bench `+test=workload` |
| Minority resync, full interval of 256 | within 1,120 cycles | 558 cycles (279 scaled to 256) | 558 cycles | bench `+test=escalation,idle_start` |
| Full rollback, full interval of 256 | within 540 cycles | 300 cycles (150 scaled to 256) | 300 cycles | bench `+test=escalation,idle_start` |
| Power, sustained workload, ss | goal 108.4 mW, 15% below release 3.0 | 100.7 mW (127.6 mW in release 3.0, run 50) | 100.3 mW | sign-off |
| Setup, ss 1.60 V 100 C, 5% OCV, 0.4 ns | 13.333 ns (func), 50 ns (shift) | +0.898 ns func, +3.176 ns shift | +0.891 ns func | sign-off |
| Hold, ff and all corners, 50 ps | no violation | +0.080 ns (ff) | +0.080 ns (ff) | sign-off |
| Retire budgets: 5.3 ns in, 3.3 ns stall out | met | met, stall output +1.879 ns (run 97) | met | sign-off (sdc, slack) |
| Stall slack kept for the respin | 1.0 ns | 1.860 ns | 1.860 ns | `make stall-slack LEVEL=vru512`, `make respin-stall-slack LEVEL=vru512` |
| Outline | about 1.3:1, 46%; die 6.37 to 6.63 mm2 | core 2219.04 x 2904.96 um (1.31:1), 47.0% placed; die 6.554 mm2 | unchanged | floorplan check, sign-off goals |
| Size | about 32,000 cells (estimate) | 26,045 synthesized; 34,911 logic cells and 1,662 spare cells in the final layout | no cell added, removed or moved | sign-off size, `make spares` |
| Static IR drop | at most 3% per rail | 0.20% (3.24 mV), SRAM at 6 mW each | 0.20% (3.23 mV) | sign-off |
| Spare cells | 3% of standard-cell area, every type within 100 um | 3.86%, worst 95.6 um | 12 spare gates used by (a), no cell added, removed or moved | `make spares`, `make respin-gates` |
| Full scan | every flop on a chain, both modes | 9 chains, 6,628 flops, the 277 spare flops among them | unchanged, 4,165 shift cycles | `make scan-chains scan-shift` |
| Respin layers and equivalence | li1 and below unchanged; equal to its patched RTL | n/a | XOR of 28 layers equal; proved (exit 0); frozen check passes with 25 li1 exceptions | `make respin-eco respin-xor LEVEL=vru512`, sign-off |
| Layers | met1 to met5, grid on met4 and met5 | as specified | as specified | sign-off, floorplan check |
| DRC and LVS | clean | 0 markers, LVS clean | 0 markers, LVS clean | sign-off |
| Global route overflow | none before detailed routing (flow rule) | 0 | routes of the derivative | `make grt-overflow LEVEL=vru512` |
| Antenna | no violation | passes (one net over the rule in run 97, routed again since) | passes | sign-off |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars, 30 checks; own checks pass | SIGNOFF PASS with the release bars, 31 checks; own checks pass | run 100 |

SRAM timing and power rest on the macros' typical-only model, so every slack,
power and drop figure above is an estimate.

What stays open:

- the bench part `signature_bits` came after release 5.0, so the
  release's own bench lacks it; on this tree the bench, coverage, mutant
  and gate-level checks were run with it (run 101), not a whole sign-off;
- the base's global route overflow of 945 in run 96 (`signoff/pending`);
- the hardened `RESET_PC` (0x0000_1000) must equal the cores' reset PC,
  which the requirements do not give (integration notes, section 2);
- without respin (a), a leading majority core's I/O store is executed again
  after a minority resync (DR-23, a case of the DR-4 limit, specification
  section 7.5); revision a removes it, at either depth;
- a majority core that lags the reference core is not brought into step by
  a minority resync, and the next vote finds it (specification, section
  7.5);
- mutant survivors answered by claims on internal signals or by reasoning,
  bit 13 of ROLLBACKS among them, which no bench run of practical length
  reaches, and the restart point that a full rollback loads, which no
  resync reads (claim `rollback_newest`); in revision a's draw, the
  inverted clock enable of lane 2's start PC registers survives with no
  claim (`runs/mutant_survivors.rst`, sections 7 to 11);
- an abort during a redo has no directed run in the bench, so DR-41
  rests on the argument of specification section 18.4; such an abort of a
  resync in which core a has more entries than the minority leaves words
  in the minority's memory that the following full rollback does not walk,
  which a later read of each finds (DR-52, specification section 7.5);
- the derivative's spares take about 4% of the cell area, against 3.2% in
  the base, because its channels need cover too (DR-28);
- the derivative's read data of the row a macros is registered after a
  channel, not beside the macro (DR-30).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file; top `vru` |
| `sim/` | simulation models of the SRAM macros |
| `tb/` | self-checking top-level testbench, scan shift and four-state benches |
| `model/` | Murphi models of the protocol and pipeline, Python reference model |
| `constraints/` | SDC of the functional and scan shift modes |
| `flow/` | floorplan, power grid, scan, spare cell, clock tree and routing scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | table of runs and run records |
| `tests/cases/` | inputs the project writes for its checks, bad inputs included |
| `tools/` | invocations of the team's synthesis, layout, simulation and equivalence tools, with their versions |

## Tools

The block needs the installed `signoff` command, which is the project's
sign-off, together with Verilator, Yosys, OpenROAD with OpenROAD-flow-scripts,
KLayout, Magic and Netgen, the sky130A PDK with sky130_fd_sc_hd and
sky130_sram_macros, and Python 3. Synthesis, place and route, simulation and
equivalence use the team's own tools; `tools/README.rst` names them, their
versions and the step each one runs. The model checks need Rumur (Debian
package `rumur`).

## Use

The test command is `make ci` (run by `.ci/run`). On a clean clone of
commit b5dcf23 on 15 cores it took 60 minutes, beside two partial sign-off
runs for its first ten, and passed 36 of 36 steps. It runs the base's steps
and the derivative's steps side by side, each with its own log in
`build/ci/`.

For the base it runs sign-off's lock, design, bench, coverage and mutant
checks, the claims run on the RTL, the reference model against the bench
transcripts, the bench of respin (a) on its patched copy (with its runs on
the base RTL, where they must fail) and its transcripts, the equivalence
proof of the respin's synthesis and a proof against the wrong RTL that must
fail, synthesis with its equivalence proof, the flow through placement with
the placed-design, floorplan and scan checks (a used spare flop off the
chains included), the four-state reset check and an early sign-off run on
the placed layout, and the log wrapper's assertion on a read and a write of
one entry at one edge. Each of the project's own checks is also run once on
a bad input that it must reject.

For the derivative it runs sign-off's lock, design and bench checks at a
log depth of 512, synthesis with its equivalence proof, the flow through
placement with the placed-design, floorplan and scan checks, the four-state
reset check, the global route overflow check on a bad input, and an early
sign-off run on its placed layout. The claims, trace, respin and other
bad-input steps of the base cover the RTL and scripts that both share.

`LEVEL=vru512` selects the derivative for any target below; the default is
the base, `LEVEL=vru`. Each level builds in `build/LEVEL/`.

| Command | Result |
|---|---|
| `make synth` | synthesized netlist in `build/LEVEL/synth/` |
| `make place` | placed database and DEF in `build/LEVEL/place/` |
| `make eq` | equivalence proof of the netlist against the RTL |
| `make bench` | sign-off's design and bench checks |
| `make bench-respin` | the bench of respin (a) on a patched copy of the RTL |
| `make bench-release` | the runs of DR-18, DR-19 and DR-20 on the RTL of release 1.1 (base, bc and abc, taken from git), where they must fail, and on this RTL (outside CI) |
| `make model` | Murphi model checks, lagging and leading cores included (outside CI, about 12 minutes) |
| `make picture` | PNG of the placed layout |
| `make final` | clock trees, routing, fill and GDS in `build/LEVEL/final/` |
| `make respin-eco` | revision a from the final database, with its equivalence proof and timing |
| `make signoff` | for the base and then the derivative: the whole sign-off and the project's own checks, then revision a built, signed off and checked; `SIGNOFF_JOBS=N` gives the sign-off N jobs (default `THREADS`), which changes its run time and no layout |
| `make own-checks` | scan shift, four-state reset, spare distance, floorplan and stall slack checks, and for the derivative the global route overflow |
| `make respin-signoff` | the whole sign-off of revision a and its own checks: cells and spare gates, layer XOR, scan chains and shift, spares, floorplan, stall slack and shift timing |
| `make log-collision` | the log wrapper's assertion stays quiet on a read of another entry (`log-collision-bad`: fires on the entry written at the same edge) |
| `python3 scripts/power_groups.py build/signoff/LEVEL build/LEVEL/final/vru.def` | sign-off power by group, unit and register, from the power check's tables |
| `make handoff` | for each level: GDS, LEF, Liberty at ss, tt and ff, netlist, SPEF per corner, SDC per mode, the spare-cell map and the scan chain order of the level and of its revision a, with the ECO script and patch, in `build/LEVEL/handoff/` |

The threads default to eight (`THREADS`), the count at which the signed-off
layouts were built; a layout repeats exactly at a fixed count.

`build/` is a working folder and may be a link to a cache folder; every result
is rebuilt from the committed files.
