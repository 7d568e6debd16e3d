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

Release 2.0 is a stepping with new base layers. The escalated-rollback flag
of respin (b) and the per-core drop rule of respin (c) are base function, and
DR-18 to DR-20 of the design review are fixed in the RTL: a majority core
that leads the reference core walks back on its own restore port, the count
compare uses every bit, and a core that idled through an interval no longer
votes its stale start PC. Respin (a), which awaits the customer's approval
of I/O handling, stays a metal-only change of the 2.0 base (revision a).

From release 2.0 the spare flops stand on the scan chains of the base, so a
change that uses one keeps the chains as they are.

The release commit is the one that `runs/release_2_0.rst` names, at which
`make signoff THREADS=8 SIGNOFF_ARGS=--release` ran on a clean checkout with
`build/` empty (run 44); the record gives its verdict. On the same layout,
run 43 ran every sign-off check of both levels but coverage, mutants,
gate-level simulation, DRC and LVS, with `--record`, and all passed, as did
every own check; its figures are those of `runs/signoff.csv` and of the table
below. Run 41, a whole `make signoff` on the layout before the spare flops
joined the chains, gave **SIGNOFF PASS** for both levels
(`runs/release_2_0.rst`).

Releases, by commit:

| Release | Commit | Contents |
|---|---|---|
| 1.0 | 13d2d15 | base, revisions b (respin (b)) and ab ((b) then (a)) |
| 1.1 | a641961 | base as in 1.0, revisions bc ((b), its restitch, (c)) and abc (bc, then (a)), all full scan |
| 2.0 | named in `runs/release_2_0.rst` | new base with (b), (c) and the fixes of DR-18 to DR-22; revision a ((a) on the 2.0 base) |

An earlier release is built from its own commit: `git checkout a641961`
(release 1.1) or `git checkout 13d2d15` (release 1.0), then
`make signoff THREADS=8` with `build/` empty. Its documents,
scripts and sign-off configuration are those of that commit.

The block is not signed off in full. One row stays open in
`signoff/pending`: the global router reports an overflow of 1,579 against
its adjusted capacity in run 43, the 2.0 layout, where the flow's rule
is none before detailed routing; detailed routing ends with no violation
(`runs/congestion_floorplan.rst`).

The table gives each target of the specification against the measured
figures of the 2.0 base and of revision a, from run 43 unless the row names
another run.

| Target | Specification | Base | Revision a | Run |
|---|---|---|---|---|
| Sustained retirement | 1 per core per cycle | 1000 per 1000 cycles | 1000 per 1000 cycles | bench `+test=workload`, run 43 |
| Vote latency | at most 5 cycles | 4 cycles | 4 cycles | bench, run 43 |
| Minority resync, full interval of 128 | within 560 cycles | 302 cycles | 302 cycles | bench `+test=escalation,idle_start`, run 43 |
| Full rollback, full interval of 128 | within 270 cycles | 172 cycles | 172 cycles | bench `+test=escalation,idle_start`, run 43 |
| Setup, ss 1.60 V 100 C, 5% OCV, 0.4 ns | 13.333 ns (func), 50 ns (shift) | +0.510 ns func, +2.823 ns shift | +0.512 ns func, +2.813 ns shift | sign-off, run 43 |
| Hold, ff and all corners, 50 ps | no violation | +0.017 ns (ff) | +0.017 ns (ff) | sign-off, run 43 |
| Retire budgets: 5.3 ns in, 3.3 ns stall out | met | met, stall output +1.816 ns | met, stall output +1.808 ns | sign-off (sdc, slack), run 43 |
| Stall slack kept for the respin | 1.0 ns | 1.817 ns | 1.806 ns used after (a) | `make stall-slack`, `make respin-stall-slack`, run 43 |
| Outline | about 1.3:1, 46% | core 1860.24 x 2418.08 um (1.30:1), 47.7% placed | unchanged | floorplan check, run 43 |
| Size | about 32,000 cells (estimate) | 24,812 synthesized; 32,129 logic cells and 1,356 spare cells in the final layout | no cell added, removed or moved | sign-off size, `make spares`, run 43 |
| Static IR drop | at most 3% per rail | 0.27% (4.29 mV), SRAM at 6 mW each | 0.27% (4.29 mV) | sign-off, run 43 |
| Spare cells | 3% of cell area, every type within 100 um | 3.31%, worst 94.9 um | 12 spare gates used by (a) | `make spares`, `make respin-gates`, run 43 |
| Respin change size | each under 30 gates | n/a | (a) 12 spare gates, no flop | `make respin-gates`, run 43 |
| Full scan | every flop on a chain, both modes | 9 chains, 6,548 flops, the 226 spare flops among them | unchanged, (a) uses no spare flop | `make scan-chains scan-shift`, run 43 |
| Respin layers | li1 and below unchanged | n/a | XOR of 28 layers equal; frozen check passes | `make respin-xor`, sign-off, run 43 |
| Respin equivalence | the revision equal to its patched RTL | n/a | proved (exit 0) | `make respin-eco`, sign-off, run 43 |
| Layers | met1 to met5, grid on met4 and met5 | as specified | as specified | sign-off, floorplan check, run 43 |
| DRC and LVS | clean | given by run 44 in `runs/release_2_0.rst`; 0 markers, 0 opens and 0 shorts in run 41, on the layout before the spare flops joined the chains | as the base | sign-off, runs 41 and 44 |
| Global route overflow | none before detailed routing (flow rule) | 1,579, open in `signoff/pending` | routes of the base | run 43 |
| Sign-off | SIGNOFF PASS | every check run passes, own checks pass | every check run passes, own checks pass | partial sign-off with `--record`, run 43; whole sign-off with the release bars, run 44 (`runs/release_2_0.rst`) |

SRAM timing and power rest on the macros' typical-only model, so every slack,
power and drop figure above is an estimate.

What stays open at release 2.0:

- the global route overflow of 1,579 (`signoff/pending`);
- without respin (a), a leading majority core's I/O store is executed again
  after a minority resync (DR-23, a case of the DR-4 limit, specification
  section 7.5); revision a removes it;
- a majority core that lags the reference core is not brought into step by
  a minority resync, and the next vote finds it (specification, section
  7.5);
- mutant survivors answered by claims on internal signals or by reasoning,
  control 106 of the second draw among them (`runs/mutant_survivors.rst`,
  section 7);
- DR-19 with one idle core and two that disagree has no bench run;
- hold at the fast corner keeps 17 ps beyond the 50 ps uncertainty, and setup
  at ss about 0.5 ns, against 0.096 and 0.795 ns before the spare flops
  joined the chains (run 41).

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

The test command is `make ci` (run by `.ci/run`, about 15 minutes). It runs
sign-off's lock, design, bench, coverage and mutant checks, the claims run on
the RTL, the reference model against the bench transcripts, the bench of
respin (a) on its patched copy (with its runs on the base RTL, where they
must fail) and its transcripts, the equivalence proof of the respin's
synthesis and a proof against the wrong RTL that must fail, synthesis with
its equivalence proof, the flow through placement with the placed-design,
floorplan and scan checks (a used spare flop off the chains included), the
four-state reset check and an early sign-off run on the placed layout. Each
of the project's own checks is also run once on a bad input that it must
reject.

| Command | Result |
|---|---|
| `make synth` | synthesized netlist in `build/vru/synth/` |
| `make place` | placed database and DEF in `build/vru/place/` |
| `make eq` | equivalence proof of the netlist against the RTL |
| `make bench` | sign-off's design and bench checks |
| `make bench-respin` | the bench of respin (a) on a patched copy of the RTL |
| `make bench-release` | the runs of DR-18, DR-19 and DR-20 on the RTL of release 1.1 (base, bc and abc, taken from git), where they must fail, and on this RTL (outside CI) |
| `make model` | Murphi model checks, lagging and leading cores included (outside CI, about 12 minutes) |
| `make picture` | PNG of the placed layout |
| `make final` | clock trees, routing, fill and GDS in `build/vru/final/` |
| `make respin-eco` | revision a from the final database, with its equivalence proof and timing |
| `make signoff` | the whole sign-off and the project's own checks on the base, then revision a built, signed off and checked |
| `make own-checks` | scan shift, four-state reset, spare distance, floorplan and stall slack checks on the base |
| `make respin-signoff` | the whole sign-off of revision a and its own checks: cells and spare gates, layer XOR, scan chains and shift, spares, floorplan, stall slack and shift timing |
| `make handoff` | GDS, LEF, Liberty at ss, tt and ff, netlist, SPEF per corner, SDC per mode, the spare-cell map and the scan chain order of the base and of revision a, with the ECO script and patch, in `build/vru/handoff/` |

The threads default to eight (`THREADS`), the count at which the signed-off
layout was built; the layout repeats exactly at a fixed count.

`build/` is a working folder and may be a link to a cache folder; every result
is rebuilt from the committed files.
