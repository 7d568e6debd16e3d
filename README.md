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

![Placed layout](runs/placed_layout.png)

## Status

The RTL, testbench, models, constraints and the flow through placement are in
place. The block has not been routed through sign-off yet and is **not signed
off**. The table gives each target of the specification against the latest
measured figure and the run that gave it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained retirement | 1 per core per cycle | 1000 per 1000 cycles | bench `+test=workload`, commit 738344e |
| Vote latency | at most 5 cycles | 4 cycles | bench, commit 738344e |
| Minority resync (full interval of 128) | within 560 cycles | 301 cycles | bench `+test=escalation`, commit 738344e |
| Full rollback (full interval of 128) | within 270 cycles | 140 cycles | bench `+test=escalation`, commit 738344e |
| Core clock at ss, 1.60 V, 100 C, OCV | 13.333 ns | placed WNS +0.95 ns, estimate | runs/placement_trial.rst, run 4 |
| Stall slack kept for the respin | 1.0 ns | 1.95 ns placed, estimate | runs/placement_trial.rst, run 4 |
| Hold at ff | no violation | not yet timed at ff with a clock tree | open |
| Outline | about 1.3:1, 46% | 1882 x 2440 um die, 1.30:1 core, 47.2% placed | runs/placement_trial.rst, run 4 |
| Size | about 32,000 cells | 24,299 synthesized, 29,287 placed logic cells | runs/synthesis_depth.rst, placement_trial.rst |
| Static IR drop | at most 3% per rail | not run | open |
| Spare cells | 3% of cell area, every type within 100 um | 3.75%, farthest 95.9 um (placed) | runs/placement_trial.rst, run 4 |
| Layers | met1 to met5, grid on met4 and met5 | met1 to met5 set in the flow | flow/config.mk |
| Sign-off | SIGNOFF PASS | not run in whole | open |

SRAM timing and power rest on the macros' typical-only model, so every slack
above and any SRAM power figure is an estimate.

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

The test command is `make ci` (run by `.ci/run`). It runs sign-off's lock,
design, bench and mutant checks, the reference model against the bench
transcript, synthesis with its equivalence proof, the flow through placement
with the placed-design, floorplan and scan checks, the four-state reset check
and an early sign-off run on the placed layout.

| Command | Result |
|---|---|
| `make synth` | synthesized netlist in `build/vru/synth/` |
| `make place` | placed database and DEF in `build/vru/place/` |
| `make eq` | equivalence proof of the netlist against the RTL |
| `make bench` | sign-off's design and bench checks |
| `make model` | Murphi model checks (outside CI, about 3 minutes) |
| `make picture` | PNG of the placed layout |

`build/` is a working folder and may be a link to a cache folder; every result
is rebuilt from the committed files.
