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

Release 1.0 is commit 13d2d15, tagged `v1.0`. Run 29, `make signoff
SIGNOFF_ARGS=--record` on a clean checkout of that commit with `build/`
empty, rebuilt the base block to GDS, built the two respin revisions from
its final database by ECO, and ran the whole sign-off and the project's own
checks on each: **SIGNOFF PASS** for the base and for revisions b and ab,
and every own check passed (`runs/release.rst`). The figures of the three
are in `runs/signoff.csv`, which the release commit holds for the base only,
so `make signoff` at that commit needs `SIGNOFF_ARGS=--record` for the
revisions' record check; later commits carry all three, and their build
inputs are those of the release.

The block is not signed off in full. One project target stays open in
`signoff/pending`: the global router reports an overflow of 1,596 against
its adjusted capacity, where the flow's rule is none before detailed
routing. The floorplan change that lowered it from 6,112 and three further
attempts are in `runs/congestion_floorplan.rst`; detailed routing ends
with no violation. The RTL was frozen at commit d1de6c6 and changed once
since, at commit 6b22948, for the review cases DR-10 to DR-15 of the design
review table, keeping the frozen outline. The respin changes stand as
patches and ECO scripts in `eco/`, and revision b (respin (b) alone) is
built because respin (a) awaits the customer's approval of I/O handling.

The table gives each target of the specification against the measured
figures of the base and the respin (revision ab) and the run that gave them
(`runs/`). Revision b's figures equal the respin's but where noted in
`runs/respin_eco.rst`.

| Target | Specification | Base | Respin (ab) | Run |
|---|---|---|---|---|
| Sustained retirement | 1 per core per cycle | 1000 per 1000 cycles | 1000 per 1000 cycles | bench `+test=workload`, run 29 |
| Vote latency | at most 5 cycles | 4 cycles | 4 cycles | bench, run 29 |
| Minority resync, full interval of 128 | within 560 cycles | 302 cycles | 302 cycles | bench `+test=escalation`, run 29 |
| Full rollback, full interval of 128 | within 270 cycles | 172 cycles | 172 cycles | bench `+test=escalation`, run 29 |
| Setup, ss 1.60 V 100 C, 5% OCV, 0.4 ns | 13.333 ns (func), 50 ns (shift) | +0.971 ns func, +4.217 ns shift | +0.711 ns func, +3.944 ns shift | sign-off, run 29 |
| Hold, ff and all corners, 50 ps | no violation | +0.096 ns (ff) | +0.096 ns (ff) | sign-off, run 29 |
| Retire budgets: 5.3 ns in, 3.3 ns stall out | met | met, stall +2.135 ns | met, stall +2.120 ns | sign-off, run 29 |
| Stall slack kept for the respin | 1.0 ns | 2.134 ns | 2.119 ns used after (a) | `make stall-slack`, `make respin-stall-slack`, run 29 |
| Outline | about 1.3:1, 46% | core 1860.24 x 2418.08 um (1.30:1), 46.1% synthesized, 47.7% placed | unchanged | floorplan check, run 29 |
| Size | about 32,000 cells (estimate) | 24,172 synthesized; 31,640 placed and routed; 1,582 spare cells (specification, section 1.1) | no cell added, removed or moved | run 24; `make respin-gates`, run 29 |
| Static IR drop | at most 3% per rail | 0.27% (4.3 mV), SRAM at 6 mW each | 0.27% (4.29 mV) | sign-off, run 29 |
| Spare cells | 3% of cell area, every type within 100 um | 3.34%, worst 92.8 um | 31 spares used: (b) 17 gates and 2 flops, (a) 12 gates | `make spares`, `make respin-gates`, run 29 |
| Respin layers | li1 and below unchanged | n/a | XOR of 28 layers equal; frozen check passes | `make respin-xor`, sign-off, run 29 |
| Respin equivalence | each revision equal to its patched RTL | n/a | proved (exit 0), b and ab | `make respin-eco`, sign-off, run 29 |
| Layers | met1 to met5, grid on met4 and met5 | as specified | as specified | sign-off, floorplan check, run 29 |
| DRC and LVS | clean | 0 markers; 0 opens, 0 shorts | 0 markers; 0 opens, 0 shorts | sign-off, run 29 |
| Global route overflow | none before detailed routing (flow rule) | 1,596, open in `signoff/pending` | routes of the base | run 24 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, own checks pass | SIGNOFF PASS (b and ab), own checks pass | `make signoff`, run 29, commit 13d2d15 |

SRAM timing and power rest on the macros' typical-only model, so every slack,
power and drop figure above is an estimate.

What stays open at release 1.0:

- the global route overflow of 1,596 (`signoff/pending`);
- two cases of the design review table found after the review, DR-16 and
  DR-17, which no bench run reaches;
- seven mutant survivors of the default draws, answered by claims on
  internal signals or by reasoning (`runs/mutant_survivors.rst`);
- the two flops of respin (b) are on no scan chain, and its script joins two
  internal nets of the base by name, checked against their drivers;
- `signoff run --release` passed on the base (run 26) and on the respin
  (run 30), and was not run on revision b.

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
