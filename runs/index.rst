===========
Run records
===========

1 Table of runs
===============

Each row is one run that decided something. WNS, TNS and hold are at the
slow corner (ss, 1.60 V, 100 C) for setup and at the fast corner for hold
where the stage times it. They come from the flow's own estimate, or from the
whole sign-off run where the stage is sign-off. Overflow is the global
router's, against its adjusted capacity, and DRC is the sign-off deck's
marker count. Area is that of standard cells and taps without macros, except
in sign-off rows, where it is sign-off's cell area, which leaves taps out.
SRAM timing rests on a typical-only view, so every slack here is an
estimate.

===  ====================  ============  =========  ========  =========  ========  =======  ==========  ===========================
No.  Run                   Stage         WNS (ns)   TNS (ns)  Hold (ns)  Overflow  DRC      Area (um2)  Record
===  ====================  ============  =========  ========  =========  ========  =======  ==========  ===========================
1    depth trial           synthesis     0.02       0         n/a        n/a       n/a      272,093     synthesis_depth.rst
2    first placement       placement     -0.254     -0.821    0.048      not run   not run  not read    placement_trial.rst
3    stall on io only      placement     0.873      0         0.048      not run   not run  not read    placement_trial.rst
4    stall margin in flow  placement     0.951 (1)  0         0.047      not run   not run  398,436     placement_trial.rst
5    first full pass       sign-off      0.162      0         0.094      not read  0        384,180     first_full_pass.rst
6    RTL freeze            sign-off      0.329      0         0.091      2,262     0        385,930     first_full_pass.rst
7    density 0.45          global route  0.542      0         0.101      2,110     not run  not read    global_route_congestion.rst
8    band beside macros    global route  not read   not read  not read   2,806     not run  not read    global_route_congestion.rst
9    tree slew 0.15 ns     sign-off      0.862      0         0.092      2,231     10 (2)   379,429     first_full_pass.rst
10   contacts dropped      sign-off      not read   not read  not read   2,231     not run  379,429     first_full_pass.rst
11   contact pads kept     sign-off      0.862      0         0.092      2,231     0        379,429     first_full_pass.rst
12   SIGNOFF PASS          sign-off      0.862      0         0.092      2,231     0        379,429     first_full_pass.rst
13   review fixes          sign-off (3)  0.705      0         -0.014     5,957     0        384,050     review_fixes.rst
14   repair after routing  sign-off (4)  0.916      0         0.101      not read  not run  not read    review_fixes.rst
15   scan_en repeaters     sign-off (4)  1.106      0         0.041      6,112     not run  not read    review_fixes.rst
16   whole run on 15       sign-off      1.106      0         0.041      6,112     0        381,050     review_fixes.rst
17   SIGNOFF PASS          sign-off      1.106      0         0.041      6,112     0        381,050     review_fixes.rst
18   lane anchors          global route  stopped    stopped   stopped    73,575    not run  not read    congestion_floorplan.rst
19   lane order anchors    global route  stopped    stopped   stopped    61,549    not run  not read    congestion_floorplan.rst
20   middle row MX         global route  0.812      0         0.101      1,596     not run  not read    congestion_floorplan.rst
21   20, stall anchored    global route  0.921      0         0.079      6,321     not run  not read    congestion_floorplan.rst
22   middle row R180       global route  0.663      0         -0.020     3,814     not run  not read    congestion_floorplan.rst
23   20, gaps of 40 um     global route  0.555      0         0.103      2,184     not run  not read    congestion_floorplan.rst
24   20 to GDS, own LEF    sign-off (5)  0.971      0         0.096      1,596     0        not read    congestion_floorplan.rst
25   clean make signoff    sign-off      0.971      0         0.096      1,596     0        381,906     clean_signoff.rst
26   release bars on 25    sign-off      0.971      0         0.096      1,596     0        381,906     clean_signoff.rst
27   respin revision b     sign-off (6)  0.711      0         0.096      n/a       0        381,906     respin_eco.rst
28   respin revision ab    sign-off (6)  0.711      0         0.096      n/a       0        381,906     respin_eco.rst
29   release 1.0, base     sign-off      0.971      0         0.096      1,596     0        381,906     release.rst
29   release 1.0, b        sign-off      0.711      0         0.096      n/a       0        381,906     release.rst
29   release 1.0, ab       sign-off      0.711      0         0.096      n/a       0        381,906     release.rst
30   release bars on ab    sign-off      0.711      0         0.096      n/a       0        381,906     release.rst
31   (c), compare unreg.   ECO timing    -15.580    not read  0.100      n/a       not run  not read    respin_c_eco.rst
32   (c), compare reg.     ECO timing    -0.947     not read  0.100      n/a       not run  not read    respin_c_eco.rst
33   (c), two-bit, flags   ECO timing    0.033      0         0.100      n/a       not run  not read    respin_c_eco.rst
33   bc, slack and elec.   sign-off (7)  0.209      0         0.096      n/a       not run  not read    respin_c_eco.rst
34   bc, figures recorded  sign-off (8)  0.209      0         0.096      n/a       not run  381,906     respin_c_eco.rst
34   abc figures recorded  sign-off (8)  0.208      0         0.096      n/a       not run  381,906     respin_c_eco.rst
35   release 1.1, base     sign-off      0.971      0         0.096      1,596     0        381,906     release_1_1.rst
35   release 1.1, bc       sign-off      0.209      0         0.096      n/a       0        381,906     release_1_1.rst
35   release 1.1, abc      sign-off      0.208      0         0.096      n/a       0        381,906     release_1_1.rst
36   own checks, a641961   own checks    n/a        n/a       n/a        n/a       n/a      n/a         release_1_1.rst
37   2.0 base layout       GDS (9)       0.742      0         0.073      1,572     not run  not read    release_2_0.rst
37   2.0 base, partial     partial (10)  0.795      0         0.058      n/a       0        382,740     release_2_0.rst
38   2.0 models            model         n/a        n/a       n/a        n/a       n/a      n/a         release_2_0.rst
39   DR runs on 1.1 RTL    bench         n/a        n/a       n/a        n/a       n/a      n/a         release_2_0.rst
40   2.0 mutant draws      mutants       n/a        n/a       n/a        n/a       n/a      n/a         mutant_survivors.rst
41   2.0 base, recorded    sign-off      0.795      0         0.058      1,572     0        382,740     release_2_0.rst
41   2.0 a, recorded       sign-off      0.802      0         0.058      n/a       0        382,743     release_2_0.rst
42   d9c040d, base         sign-off      0.795      0         0.058      1,572     0        382,740     release_2_0.rst
42   d9c040d, a            sign-off      0.802      0         0.058      n/a       0        382,743     release_2_0.rst
43   spare flops, chains   GDS (9)       0.202      0         0.073      1,579     not run  not read    release_2_0.rst
43   base, recorded        partial (11)  0.510      0         0.017      1,579     not run  384,510     release_2_0.rst
43   a, recorded           partial (11)  0.512      0         0.017      n/a       not run  384,510     release_2_0.rst
44   release 2.0, base     sign-off      0.510      0         0.017      1,579     0        384,510     release_2_0.rst
44   release 2.0, a        sign-off      0.512      0         0.017      n/a       0        384,510     release_2_0.rst
45   vru512 trials         global route  0.848      0         0.105      5         not run  not read    vru512_floorplan.rst
46   vru512 first layout   partial (12)  n/a        n/a       n/a        5         not run  not read    vru512_floorplan.rst
47   vru512 rows chosen    global route  1.029      0         0.112      1         not run  not read    vru512_floorplan.rst
48   vru512 named tree     partial (13)  0.956      0         0.087      4         not run  not read    vru512_floorplan.rst
49   512 bench, mutants    mutants       n/a        n/a       n/a        n/a       n/a      n/a         mutant_survivors.rst
50   vru512, recorded      sign-off      0.927      0         0.084      0         0        396,344     vru512_floorplan.rst
51   vru512 a, recorded    partial (14)  0.922      0         0.084      n/a       not run  396,344     release_3_0.rst
52   release 3.0, base     sign-off      0.510      0         0.017      1,579     0        384,510     release_3_0.rst
52   release 3.0, a        sign-off      0.512      0         0.017      n/a       0        384,510     release_3_0.rst
52   release 3.0, vru512   sign-off      0.927      0         0.084      0         0        396,344     release_3_0.rst
52   release 3.0, 512 a    sign-off      0.922      0         0.084      n/a       0        396,344     release_3_0.rst
53   3.0 power read        power         n/a        n/a       n/a        n/a       n/a      n/a         power_3_0.rst
54   base tree, 3.0 place  partial (15)  1.096      0         0.076      1,480     not run  not read    power_4_0.rst
55   sizing estimate       global route  n/a        n/a       n/a        n/a       not run  not read    power_4_0.rst
56   sizing in the flow    partial (15)  1.101      0         0.081      1,480     not run  not read    power_4_0.rst
57   gated base, first     partial (15)  0.600      0         0.090      2,847     not run  not read    power_4_0.rst
58   sizing, gated base    global route  n/a        n/a       n/a        n/a       not run  not read    power_4_0.rst
59   gated vru512          partial (15)  0.944      0         0.087      4         not run  not read    power_4_0.rst
60   vru512 lane regions   GDS (16)      0.719      0         0.049      25        not run  not read    power_4_0.rst
61   placement trials      placement     n/a        n/a       n/a        n/a       not run  not read    power_4_0.rst
62   vru512 a, 3.0 checks  mutants       n/a        n/a       n/a        n/a       n/a      n/a         release_4_0.rst
63   gated base            partial (15)  0.643      0         0.091      2,847     not run  not read    power_4_0.rst
64   vru512, placer aim    partial (15)  0.978      0         0.092      0         not run  not read    power_4_0.rst
65   base, placer aim      global route  n/a        n/a       n/a        3,271     not run  not read    power_4_0.rst
66   gated base, whole     whole (17)    0.643      0         0.091      2,847     0        401,540     power_4_0.rst
67   read-port buffers     partial (18)  0.358      0         0.092      2,725     not run  not read    power_4_0.rst
67   read-port buffers     partial (18)  0.763      0         0.093      0         not run  not read    power_4_0.rst
68   restore free clock    GDS (16)      0.114      0         0.096      6,146     not run  not read    power_4_0.rst
69   4.0 base, recorded    sign-off      0.358      0         0.092      2,725     0        401,475     release_4_0.rst
70   4.0 vru512, recorded  sign-off      0.763      0         0.093      0         0        398,332     release_4_0.rst
71   4.0 base a, recorded  sign-off      0.358      0         0.092      n/a       0        401,475     release_4_0.rst
72   4.0 512 a, recorded   sign-off      0.763      0         0.093      n/a       0        398,332     release_4_0.rst
73   release 4.0, base     sign-off      0.358      0         0.092      2,725     0        401,475     release_4_0.rst
73   release 4.0, a        sign-off      0.358      0         0.092      n/a       0        401,475     release_4_0.rst
73   release 4.0, vru512   sign-off      0.763      0         0.093      0         0        398,332     release_4_0.rst
73   release 4.0, 512 a    sign-off      0.763      0         0.093      n/a       0        398,332     release_4_0.rst
74   mended RTL, base      partial (4)   0.042      0         0.026      4,820     not run  not read    minority_alone.rst
74   mended RTL, vru512    partial (4)   0.835      0         0.097      2         not run  not read    minority_alone.rst
75   repair to 0.5 ns      partial (4)   0.968      0         0.094      7,994     not run  not read    minority_alone.rst
75   repair, vru512        GDS (16)      0.610      0         0.094      1         not run  not read    minority_alone.rst
76   vru512, aim 85%       GDS (16)      0.224      0         0.099      2         not run  not read    minority_alone.rst
77   vru512, 100 rounds    global route  n/a        n/a       n/a        1         not run  not read    minority_alone.rst
78   vru512, no weights    global route  n/a        n/a       n/a        0 (19)    not run  not read    minority_alone.rst
79   vru512, no weights    GDS (16)      0.846      0         0.085      0         not run  not read    minority_alone.rst
80   base, no weights      global route  n/a        n/a       n/a        6,999     not run  not read    minority_alone.rst
81   mended models         model         n/a        n/a       n/a        n/a       n/a      n/a         minority_alone.rst
82   mended base           sign-off      0.968      0         0.094      7,994     0        395,835     minority_alone.rst
82   mended base, a        sign-off      0.951      0         0.094      n/a       0        395,835     minority_alone.rst
82   mended vru512         sign-off      1.000      0         0.063      0         0        400,249     minority_alone.rst
82   mended vru512, a      sign-off      0.997      0         0.063      n/a       0        400,249     minority_alone.rst
92   restart rules base    global route  0.697      0         0.096      7,109     not run  not read    restart_points.rst
92   restart rules vru512  global route  0.688      0         0.045      0         not run  not read    restart_points.rst
93   restart rules vru512  sign-off (p)  0.739      0         0.092      0         not run  404,650     restart_points.rst
94   restart rules base    sign-off (p)  0.362      0         0.036      not read  not run  399,127     restart_points.rst
96   abort rule base       global route  0.613      0         -0.094     945       not run  not read    abort_rule.rst
96   abort rule vru512     global route  0.420      0         0.105      0         not run  not read    abort_rule.rst
97   abort rule base       sign-off      0.718      0         0.093      not read  0        407,432     abort_rule.rst
97   abort rule vru512     sign-off      0.898      0         0.080      not read  0        404,221     abort_rule.rst
98   reroute vru512        GDS (16)      0.673      0         0.095      0         not run  not read    release_5_0.rst
99   reroute vru512        sign-off (p)  0.898      0         0.080      not read  not run  404,221     release_5_0.rst
100  release 5.0 base      sign-off      0.718      0         0.093      not read  0        407,432     release_5_0.rst
100  release 5.0 vru512    sign-off      0.898      0         0.080      not read  0        404,221     release_5_0.rst
101  signature_bits        bench         n/a        n/a       n/a        n/a       n/a      n/a         mutant_survivors.rst
===  ====================  ============  =========  ========  =========  ========  =======  ==========  ===========================

(1) Against the flow's stall output delay of 4.3 ns. Against the
specification's 3.3 ns budget the stall slack is 1.951 ns, and every other
path has more slack than that.

(2) All in the rule ct.1_b (contact length), fixed in run 11 by the contact
step of the final stage (first_full_pass.rst, section 3.1).

(3) The physical checks only, while the bench was being changed.

(4) The slack and electrical checks only.

(5) The slack, electrical, clocks, routing, antenna, DRC and LVS checks
only, on the layout of commit 9fecd81 with the cell LEF that lists the set
flops' SET_B contact.

(6) The whole respin sign-off, with every check passed but record, which
had no row of the revision yet.

(7) The lock, slack, electrical and frozen checks only.

(8) The lock, design, bench, size, placement, routing, power, slack, sdc,
constrained, exceptions, goals, electrical and frozen checks, with
``--record``.

(9) The flow's own figures after the final stage; the overflow is the
global router's of the same run.

(10) Two partial runs: the layout, logic and timing checks, then power, IR
drop, DRC and LVS.

(11) Every check but coverage, mutants, gate-level simulation, DRC and LVS,
with ``--record``.

(12) The floorplan check failed on two channels (45.9 and 8.2 um), and the
sign-off run was stopped after its logic, timing and layout checks had
passed.

(13) The logic, timing and layout checks, which passed; the run was stopped
before DRC and LVS when the layout of run 50 replaced it.

(14) The lock, design, bench, size, placement, routing, power, parasitics,
corners, slack, sdc, constrained, exceptions, goals, electrical and frozen
checks, with ``--record``.

(15) The power and slack checks only.

(16) The flow's own figures after the final stage.

(17) The whole sign-off, with ``--record``; it failed the clock slew and the
electrical checks on the new gates, and its row was not kept.

(18) The slack, electrical, clock and power checks; the second row is the
derivative's.

(19) The router's routability check on run 75's placement, which routes a
copy without slack weights.
