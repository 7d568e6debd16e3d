# Millinery-VRU: checkpoint voter and resync unit

The VRU is the hardened block that keeps three lockstepped RV32IM cores of a
radiation-tolerant satellite microcontroller in agreement. Every cycle it takes
one retire record from each core, folds it into that core's CRC-32C
signature, logs the old and new values in an undo log of 256 entries per core
(nine SRAM macros), and votes the three signatures 2-of-3 every 128
retirements and before each I/O store. A minority core is rolled back, redone
from the majority and given the majority's registers; repeated disagreement
rolls back all cores and then requests a reset. The block is flat, in
sky130hd, at 75 MHz, with an APB3 port for control and status and spare cells
for a later metal-only respin.

![Routed layout](runs/routed_layout.png)

## Status

Release 1.1 is commit a641961. Run 35, `make signoff THREADS=8
SIGNOFF_ARGS=--release` on a clean checkout of commit c8ac591 with `build/`
empty, rebuilt the base block to GDS, built the respin revisions bc and abc
from its final database by ECO, and ran the whole sign-off with the release
bars on each: **SIGNOFF PASS** for the base and for revisions bc and abc,
each record check comparing against the committed `runs/signoff.csv`. Of
the project's own checks, only the floorplan check's scan_en item failed on
both revisions, because it exempted every spare flop by name; the release
commit exempts only unused ones, and run 36 ran all own checks of the three
levels again at the release commit on run 35's build, where they passed
(`runs/release_1_1.rst`). make signoff's build inputs are the same at both
commits.

Releases, by commit:

| Release | Commit | Contents |
|---|---|---|
| 1.0 | 13d2d15 | base, revisions b (respin (b)) and ab ((b) then (a)) |
| 1.1 | a641961 | base as in 1.0, revisions bc ((b), its restitch, (c)) and abc (bc, then (a)), all full scan |

Revisions b and ab of release 1.0 are built from that release's commit. In
release 1.1, respin (c) corrects the minority resync for a majority core
that lags the reference core (DR-17 and DR-16 of the design review), and the
spare flops that (b) and (c) take are put on the scan chains. Revision bc is
built because respin (a) awaits the customer's approval of I/O handling.

The block is not signed off in full. Two rows stay open in
`signoff/pending`. The global router reports an overflow of 1,596 against
its adjusted capacity, where the flow's rule is none before detailed routing
(`runs/congestion_floorplan.rst`); detailed routing ends with no violation.
The fix of DR-18, a case found in the review of respin (c), needs at least
36 spare cells against fewer than 30 for a change. The RTL was frozen at
commit d1de6c6 and changed once since, at commit 6b22948, for the review
cases DR-10 to DR-15, keeping the frozen outline.

The table gives each target of the specification against the measured
figures of the base and of the respin (revision abc), from run 35 at commit
c8ac591 and run 36 at commit a641961 unless the row names another run. Revision bc's figures equal
abc's but where `runs/release_1_1.rst` gives its own.

| Target | Specification | Base | Respin (abc) | Run |
|---|---|---|---|---|
| Sustained retirement | 1 per core per cycle | 1000 per 1000 cycles | 1000 per 1000 cycles | bench `+test=workload`, run 35 |
| Vote latency | at most 5 cycles | 4 cycles | 4 cycles | bench, run 35 |
| Minority resync, full interval of 128 | within 560 cycles | 302 cycles | 302 cycles | bench `+test=escalation`, run 35 |
| Full rollback, full interval of 128 | within 270 cycles | 172 cycles | 172 cycles | bench `+test=escalation`, run 35 |
| Setup, ss 1.60 V 100 C, 5% OCV, 0.4 ns | 13.333 ns (func), 50 ns (shift) | +0.971 ns func, +2.583 ns shift | +0.208 ns func, +2.265 ns shift | sign-off, run 35 |
| Hold, ff and all corners, 50 ps | no violation | +0.096 ns (ff) | +0.096 ns (ff) | sign-off, run 35 |
| Retire budgets: 5.3 ns in, 3.3 ns stall out | met | met | met | sign-off (sdc, slack), run 35 |
| Stall slack kept for the respin | 1.0 ns | 2.134 ns | 2.119 ns used after (a) and (c) (bc: 2.134 ns) | `make stall-slack`, `make respin-stall-slack`, run 35 |
| Outline | about 1.3:1, 46% | core 1860.24 x 2418.08 um (1.30:1), 46.1% synthesized, 47.7% placed | unchanged | floorplan check, run 36 |
| Size | about 32,000 cells (estimate) | 24,172 synthesized; 31,640 placed and routed; 1,582 spare cells (specification, section 1.1) | no cell added, removed or moved | run 24; `make respin-gates`, run 35 |
| Static IR drop | at most 3% per rail | 0.27% (4.30 mV), SRAM at 6 mW each | 0.27% (4.30 mV) | sign-off, run 35 |
| Spare cells | 3% of cell area, every type within 100 um | 3.34%, worst 92.8 um | 58 spares used: (b) 17 gates and 2 flops, (c) 23 gates and 4 flops, (a) 12 gates | `make spares`, `make respin-gates`, run 35 |
| Respin change size | each under 30 gates | n/a | (b) 19, (c) 27, (a) 12 spare cells | `make respin-gates`, run 35 |
| Full scan | every flop on a chain, both modes | 9 chains, 6,312 flops | 9 chains, 6,318 flops, no used spare flop off a chain | `make scan-chains scan-shift`, run 35 |
| Respin layers | li1 and below unchanged | n/a | XOR of 28 layers equal; frozen check passes | `make respin-xor`, sign-off, run 35 |
| Respin equivalence | each revision equal to its patched RTL | n/a | proved (exit 0): step b, bc and abc | `make respin-eco`, sign-off, run 35 |
| Layers | met1 to met5, grid on met4 and met5 | as specified | as specified | sign-off, floorplan check, run 35 |
| DRC and LVS | clean | 0 markers; 0 opens, 0 shorts | 0 markers; 0 opens, 0 shorts | sign-off, run 35 |
| Global route overflow | none before detailed routing (flow rule) | 1,596, open in `signoff/pending` | routes of the base | run 24 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars, own checks pass | SIGNOFF PASS with the release bars (bc and abc), own checks pass | `make signoff SIGNOFF_ARGS=--release`, run 35 (commit c8ac591), own checks run 36 (commit a641961) |

SRAM timing and power rest on the macros' typical-only model, so every slack,
power and drop figure above is an estimate.

What stays open at release 1.1:

- the global route overflow of 1,596 (`signoff/pending`);
- DR-18 (high): a majority core that leads the reference core when the
  dropped record was the last of the closed interval can end in
  `reset_req`; its fix does not fit the spare cells of a metal-only change
  (`signoff/pending`, specification, section 15.3);
- DR-19 and DR-20 (low), found by reading and by review, with no run of
  the project's bench; in revision bc a majority core that misses all four
  cycles of an I/O close is handled by the base rule (DR-20);
- the respin's setup slack at ss is about 0.2 ns, against 0.7 ns in release
  1.0's revisions, because the undo of (c) crosses from the decrements to
  the port gates (`runs/respin_c_eco.rst`);
- mutant survivors answered by claims or by reasoning, and control 106 of
  the second draw (`runs/mutant_survivors.rst`);
- the (b) and (c) scripts join base nets by name, each checked against its
  driver.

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

The test command is `make ci` (run by `.ci/run`, about 12 minutes). It runs
sign-off's lock, design, bench, coverage and mutant checks, the claims run on
the RTL, the reference model against the bench transcripts, the respin bench
on its patched copy (with the runs of (a) and (b) on the base RTL and those
of (c) on the RTL without it, where they must fail) and its transcripts, the
equivalence proof of the respin's synthesis,
synthesis with its equivalence proof, the flow through placement with the
placed-design, floorplan and scan checks (a used spare flop off the chains
included), the four-state reset check and an
early sign-off run on the placed layout. Each of the project's own checks is
also run once on a bad input that it must reject.

| Command | Result |
|---|---|
| `make synth` | synthesized netlist in `build/vru/synth/` |
| `make place` | placed database and DEF in `build/vru/place/` |
| `make eq` | equivalence proof of the netlist against the RTL |
| `make bench` | sign-off's design and bench checks |
| `make bench-respin` | the respin bench runs on patched copies of the RTL (changes a and b alone, revisions bc and abc) |
| `make model` | Murphi model checks, lagging cores included (outside CI, about 5 minutes) |
| `make picture` | PNG of the placed layout |
| `make final` | clock trees, routing, fill and GDS in `build/vru/final/` |
| `make respin-eco` | the respin revisions bc and abc from the final database, through the step after (b), with their equivalence proofs and timing |
| `make signoff` | the whole sign-off and the project's own checks on the base, then the respin revisions built, signed off and checked |
| `make own-checks` | scan shift, four-state reset, spare distance, floorplan and stall slack checks on the base |
| `make respin-signoff` | the whole sign-off of both revisions and their own checks: cells and spare gates, layer XOR, scan chains and shift, spares, floorplan, stall slack and shift timing |
| `make handoff` | GDS, LEF, Liberty at ss, tt and ff, netlist, SPEF per corner, SDC per mode, the spare-cell map and the scan chain order of the base and of each revision, with the ECO scripts and patches, in `build/vru/handoff/` |

The threads default to eight (`THREADS`), the count at which the signed-off
layout was built; the layout repeats exactly at a fixed count, and the (b)
and (c) scripts join nets by the names that this count gives.

`build/` is a working folder and may be a link to a cache folder; every result
is rebuilt from the committed files.
