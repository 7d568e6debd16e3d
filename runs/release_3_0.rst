======================================================
Release 3.0: the derivative vru512 beside the 2.0 base
======================================================

1 Change
========

Release 3.0 adds the derivative ``vru512``, the design of release 2.0 with
an undo log of 512 entries per core in nine
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros, for a chip whose software
wants intervals of 256 retirements (specification, section 17). The depth
is a define that the derivative's design file sets, so both levels build
from one RTL, one bench and one set of scripts. Software tells the
derivative by its ID, 0x56520201. The OCCUPANCY fields are 10 bits wide at
either depth, so the base reads as in release 2.0.

The base and its revision a are those of release 2.0. Their synthesized
netlist, and the final DEFs of the base and of revision a rebuilt with the
3.0 scripts, equal run 44's byte for byte.

2 Runs of the derivative
========================

Runs 45 to 48 and 50 decided the derivative's floorplan; the run record of
its floorplan trials gives them. The layout of run 50 has two macro columns
at the east edge, two rows to a lane, a core of 2,217.20 x 2,904.96 um
(die 6.548 mm2), the logic at a density of 0.30 over a strip of 791 um and
the slots, a clock tree of named buffers and inverters, and met2's global
route cut at 0.20. Its global route ends with no overflow and detailed
routing with no violation.

Run 49 ran the bench at depth 512, with coverage and mutants (mutant
survivors record, section 8). Run 50 is the derivative's whole sign-off with
``--record`` on that layout::

    PASS  drc          3 of 3 items passed, 2107 s
    PASS  goals        8 of 8 items passed, 0 s
    figures: bench_log_depth=512 bench_minority_resync_cycles=558
             bench_full_rollback_cycles=300 die_area_um2=6.5484e+06
             setup_slack_ns=0.92708 hold_slack_ns=0.083829 power_mw=127.61
    SIGNOFF PASS vru512: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its own checks passed::

    SCAN PASS: 9 chains, 4165 shift cycles
    spare area 15596 um2 of 396269 um2 standard-cell area: 3.94%
    XPROP PASS
    pass  spares       farthest spare 91.5 um (_35348_ to a buf), 4.10% of cell area
    STALL PASS: worst stall slack 2.397 ns at the slow corner, margin 1.0 ns
    GRT OVERFLOW PASS

The two spare figures differ in their measure only. The floorplan check
then divided by the cell area without the spares, and the specification's
share, which counts them, is 3.94% (runs/release_4_0.rst, section 1).

The feed points of the derivative had been written from the floorplan of
run 46, before its core grew by nine rows, so run 50's drop analysis missed
the feeds of the two top met5 straps. They were written again from the
final floorplan, and the drop check alone was run again on run 50's layout:
0.27% (4.31 mV) on VDD, as before.

The reference model and the trace checker ran at depth 512 on the bench
transcripts of every run but the workload, and passed. Run at depth 256
on the same transcripts, the checker fails.

3 Respin (a) on the derivative
==============================

The respin script of release 2.0 found no single load on a flag register
of the derivative at first::

    [ERROR ECO-0026] load_slew8792 takes u_stall_control.store_armed\[0\] on A and ret0_io on 0 pins, 1 expected.

The router's repair after detailed routing had put buffers and inverter
pairs between the flag registers and their stall gates, about 800 um away,
and an inverter pair on ``ret0_io``. The script now follows such a chain
to the gate, checks the I/O input partner there, cuts on the flag's own
net ahead of the chain, and stops on a stage with more than one load
(ECO-29) or an odd number of inverters (ECO-30); each check failed once on a
broken copy of the database. The base has no such chain, and its revision
a, rebuilt with the changed script, equals run 44's DEF byte for byte.

Run 51 built revision a on run 50's layout at commit 6a6e26e::

    change a: 0 cells added, 0 removed, 0 moved or changed
    change a: 12 spare gates rewired (must be under 30), 6 other cells rewired
    Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0
    frozen_except: 25 nets with moved contacts in revision a
    STALL PASS: worst stall slack 2.397 ns at the slow corner, margin 1.0 ns

The respin bench's device run failed at depth 512 on its first sign-off
(on run 48's layout): it expected two resyncs and one rollback, and got one
and two. The reference model accepted the transcript. The resync there
restarts at the held I/O store itself, so the store opens the next interval
and the strike stands, as without respin (a); at depth 256 the restart
re-executes the record ahead of the store, which then closes an interval of
its own. The expectation now follows the restart PC. A partial sign-off of
revision a with ``--record`` (run 51) wrote its figures to runs/signoff.csv.

4 Release run
=============

Run 52 is the release run. Before it, the build folders of every earlier
run were removed, which left 119 GB free on the machine (252 GB). It was
``make signoff THREADS=8 SIGNOFF_ARGS=--release`` on a clean clone of the
release commit bd3b1cc, with ``build/`` a link to an empty folder. It ran
once, to the end, in 158 min 22 s, and exited 0: every level gave SIGNOFF
PASS with the release bars, and every own check passed::

    SIGNOFF PASS vru: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS vru_respin-a: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS vru512: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS vru512_respin-a: 31 passed; not applicable: rebuilt, levels, faults
    EXIT 0

The following table gives the main figures of the four levels in run 52.

=================  ==========  ==========  =========  =========  ===========  =======
Level              Setup (ns)  Hold (ns)   Power      IR drop    Mutants      DRC
                   ss, func    ff          (mW)       (%)        (all/ctrl)
=================  ==========  ==========  =========  =========  ===========  =======
vru                +0.510      +0.017      113.8      0.27       90% / 90%    0
vru_respin-a       +0.512      +0.017      113.4      0.27       90% / 90%    0
vru512             +0.927      +0.084      127.6      0.27       90% / 90%    0
vru512_respin-a    +0.922      +0.084      127.1      0.27       90% / 90%    0
=================  ==========  ==========  =========  =========  ===========  =======

The own checks of each level passed: scan chains and shift through all 9
chains, the four-state reset, spares, the floorplan and stall slack (1.817
and 1.806 ns for the base and its revision a, 2.397 ns for the derivative
and its revision a), the derivative's global route overflow (0), and for
each revision the gate count (12 spare gates), the layer XOR (28 layers at
li1 and below equal), its scan chains, spares, four-state reset and
floorplan.

The final DEFs of the base and its revision a equal run 44's byte for byte,
and those of the derivative and its revision a equal runs 50 and 51's. The
frozen tables that the run generated, and runs/signoff.csv, equal the
committed ones. Power and drop rest on the SRAMs' typical-only model and are
estimates.

``make handoff THREADS=8`` then wrote the views of the four levels from the
same build (section 5).

5 Hand-off
==========

``make handoff THREADS=8`` on run 52's build wrote, for each level, the
folders base, respin_a and eco: GDS, LEF, Liberty at ss, tt and ff, the
netlist, SPEF for each corner, SDC for each mode, the spare-cell map and
the scan chain order of the level and of its revision a, and the ECO script
and patch (``build/vru/handoff`` and ``build/vru512/handoff``). It rebuilt
nothing.

6 Not run or open
=================

- The base keeps the global route overflow of 1,579 (signoff/pending) and
  its 2.0 margins, because its layout stays as released.
- The derivative's spares take 3.94% of the cell area (DR-28), and the
  read data of its row a macros is registered after a channel (DR-30).
- ``respin-mutants-a`` was not run for the derivative, which has no RTL
  respin configuration of its own; the revision's mutants ran in its
  sign-off (90% and 90%).
- The bad-input cases of the gate-count and XOR checks ran on the base's
  layouts only; the derivative uses the same scripts.
- SRAM timing, power and drop are estimates from a typical-only model.
