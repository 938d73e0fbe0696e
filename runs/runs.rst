==========
Run table
==========

Each run is made with ``make`` at the commit named, with 8 threads. WNS and
TNS are setup at the slow corner, hold is the worst hold slack at the fast
corner, DRC is the router's violation count, and area is the cell area
without fill. Runs 1, 2, 7, 18 and 20 give the flow's own figures, with both
corners in one session; runs 4, 5, 10 to 14, 16, 17, 19 and 21 give the
sign-off command's, one corner at a time. Run 13 is the whole sign-off of
run 12's layout, made again to its end. Run 14's hold figure is tx_sym[2]'s
output hold, whose delay cells repair had removed. Run 15's whole run was
stopped once its routing check had found the ECO's lost patch wires; its
figures are from the checks that had ended. Run 16 reran the ECO on run 15's
route and was judged by the sign-off checks named in its record, at every
mode and corner, without DRC. Run 17 is the whole sign-off run of run 16's
layout, without a record. Run 18 is the clock tree stage alone on run 16's
placement, with the flow's placement estimate. Run 19 is release 1.0, built
in a clean clone carried forward over three flow fixes, whose ``make
signoff`` was cut off in its DRC by a machine stop. Run 20 is a route trial
on run 19's placement with the trunk buffers between the power straps. Run
21 is release 1.0 built in one piece from an empty build folder and judged
by ``make signoff`` and the release run. Run 22 is the trunk stage on run
21's final database, judged by the trunk check and by the sign-off routing
and antenna checks. Run 23 is release 1.1, built from an empty build folder
and judged by ``make signoff`` and the release run. Run 24 is release 1.2,
built in one ``make signoff`` from an empty build folder and judged by the
trunk ECO's configuration, whole and at release. Runs 25 to 27 are the
150 MHz grade (build/sfb_chip_150) at 4 threads: run 25 its placement with the
flow's estimate, runs 26 and 27 two route trials judged by sign-off's slack
check alone on the route stage's database. Run 28 is the grade's RTL checks
without a layout. Run 29 is two placement trials of the grade with the chain
ends moved to their pads, a change that was not committed. Run 30 is the
grade's frozen RTL through every stage at 6 threads and the whole sign-off
run of ``make signoff GRADE=150``. Run 31 is run 30's tree routed again with
the keep-out at the clk_core pad's pin, through the ECO, timing and trunk
stages, judged by the sign-off checks named in its record. Runs 32 and 33
are release 2.0 at one commit, each in a clean clone from an empty build
folder, side by side: run 32 the 133 MHz part by ``make signoff
THREADS=8``, run 33 the grade by ``make signoff GRADE=150 THREADS=6``, each
judged whole and at release. Run 34 measured release 2.0's layouts and
built nothing. Run 35 is the clock-gated RTL's checks without a layout.
Run 36 is the clock tree stage of both parts on one 61-step placement, in
trials of the stage's script in a work tree at the commit named, with the
133 MHz part's figures given here for trial C2 (7 threads, flow figures).
Run 37 is trial E's 133 MHz tree routed in that work tree at 8 threads, with
the route stage's figures, and sign-off's power check on it. Run 38 is
clock tree trials of both parts routed in a work tree at 4 threads, with
the 133 MHz part's route stage figures given here for its far leaf gate
trial, which is commit 75a8fbd with the far leaf step of 49a6ea4 (the
ECO's balance was run by hand on it at 6 threads). Runs 39 and
40 are both parts at one commit, each in a clean clone from an empty build
folder, side by side: run 39 the 133 MHz part by ``make signoff
THREADS=8``, run 40 the grade by ``make signoff GRADE=150 THREADS=6``;
their hold figure is sign-off's worst, in shift at the slow corner, and
run 40's setup figures were not yet read when its record was written.
Run 41 is both parts at 52a59d5 from empty build folders in clean clones,
stopped in the 133 MHz part's ECO and in the grade's route stage. Run 42
is the 133 MHz part at 92bfdd7 from an empty build folder in a clean clone
by ``make signoff THREADS=8``, its timing stage started again once from
the ECO's database; its hold figure is sign-off's worst, in shift at the
fast corner. Run 43 is the grade at 92bfdd7 the same way, stopped in its
ECO. Run 44 is run 43's clone with the clock tree stage script of 01ad328,
from the clock tree stage on, at 6 threads, with the timing stage's own
figures; its whole run had not ended when its record was written.
Runs 45 and 46 are both parts at e2e5a08 (design inputs of c86d023), each
in a clean clone from an empty build folder, side by side: run 45 the
133 MHz part by ``make signoff THREADS=8``, whose first whole run, at
c86d023, was stopped on a stale pending row and made again at e2e5a08 on
the same databases, and run 46 the grade by ``make signoff GRADE=150
THREADS=6``; their figures are sign-off's, hold in shift at the fast
corner.
Runs 47 and 48 are both parts at 85e1ad9 the same way, side by side at 8
and 6 threads, with sign-off's figures. Run 49 is run 47's power grid
database taken through placement, the clock tree stage, the route stage
and the ECO by hand at f2234bf (shared tie cells), at 3 threads, with the
flow's own figures. Run 50 is the clock tree stage alone, by hand at 3
threads on runs 47 and 48's placements, with a change that was not
committed. Run 51 is the clock tree stage alone, by hand at 3 threads on
run 49's placement and on the grade's placement at f2234bf, in four
variants up to 3eb0a7e; its row gives the 133 MHz part's last variant,
with the flow's own figures. Runs 52 and 53 are both parts at 43cdf42 by
``make signoff``, side by side at 8 and 6 threads, with sign-off's figures;
run 53's DRC was stopped, so its whole run is not complete. Run 54 is the
grade at 974a7fd on the 62-step core the same way, judged at 9e9c5e1; its
figures are from the sign-off checks that had ended when it was recorded.
Runs 55 and 56 are both parts at a759cbf by ``make gds``, side by side at 8
and 6 threads, with the flow's own setup figures. Runs 57 and
58 are both parts at 366f3bd the same way, stopped in synthesis.
Runs 59 and 60 are both parts with the RTL of 366f3bd by ``make signoff``,
side by side at 8 and 6 threads: run 59 at aff1263, and run 60 made again
from its route stage at d0fc432 after its ECO stopped at aff1263. Their
figures are sign-off's, and run 60's DRC figure is the router's, since
its whole run never ended. Runs 61 and 62 are both parts at 8286eea by
``make signoff``, side by side at 6 threads: run 61 with the timing
stage's own setup, stopped as its sign-off began, and run 62 stopped by
its timing stage's setup check. Runs 63 and 64 are both parts made again
from the route stages of runs 61 and 62 at 595b0b5, with sign-off's
figures. Runs 65 and 66 are both parts at 39fbfae by ``make signoff``,
each in a clean clone from an empty build folder, side by side at 6
threads, to the ECO, and from the timing stage at 99dd4d8, whose earlier
stages' inputs are the same; their figures are sign-off's.
Run 5 was judged before its ECO,
and run 7 stopped at global route with the flow's placement figures. Runs 6,
8 and 9 were stopped for fixes found meanwhile (the outline, the chain ends
and the rails, the grid's vias over the pads).

===  =======  =========  ========  ========  =========  ========  ===  =========  =======================
Run  Commit   Stage      WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC  Area       Record
===  =======  =========  ========  ========  =========  ========  ===  =========  =======================
1    8ad145b  placement  -0.489    -1.19     -0.265     n/a       n/a  0.891 mm2  001_first_placement.rst
2    75b9026  route      -0.255    -0.40     -1.975     0         0    0.982 mm2  002_first_route.rst
3    8ad145b  mutants    n/a       n/a       n/a        n/a       n/a  n/a        003_mutant_base_run.rst
4    727fbdf  sign-off   -1.149    -16.77    -0.076     0         0    0.984 mm2  004_first_signoff.rst
5    bcea780  route      -2.716    -51.33    -0.072     0         0    0.987 mm2  005_descriptor_register.rst
6    bcea780  stopped    n/a       n/a       n/a        n/a       n/a  n/a        007_larger_core.rst
7    e15b7d3  global rt  -0.227    -0.28     -0.641     74        n/a  0.977 mm2  007_larger_core.rst
8    e15b7d3  stopped    n/a       n/a       n/a        n/a       n/a  n/a        010_frozen_rtl_route.rst
9    e15b7d3  stopped    n/a       n/a       n/a        n/a       n/a  n/a        010_frozen_rtl_route.rst
10   e15b7d3  sign-off   -1.225    -9.39     -0.017     0         0    0.984 mm2  010_frozen_rtl_route.rst
11   f708161  ECO trial  -0.058    -0.09     -0.018     0         0    0.989 mm2  010_frozen_rtl_route.rst
12   f708161  sign-off   -0.058    -0.09     -0.018     0         0    0.989 mm2  012_whole_signoff.rst
13   77b2d4f  sign-off   -0.058    -0.09     -0.018     0         0    0.989 mm2  013_whole_signoff_verdict.rst
14   114157f  sign-off   +0.014    0.00      -0.163     0         0    0.988 mm2  014_correlated_timing.rst
15   b1ca7c2  stopped    -0.054    -0.09     met        0         0    0.989 mm2  014_correlated_timing.rst
16   dc2d2da  ECO trial  +0.113    0.00      +0.060     0         0    0.992 mm2  014_correlated_timing.rst
17   4f604d0  sign-off   +0.113    0.00      +0.060     0         0    0.992 mm2  017_clock_channels.rst
18   5f1ee18  tree       +0.077    0.00      n/a        n/a       n/a  0.979 mm2  017_clock_channels.rst
19   94a9898  sign-off   +0.183    0.00      +0.050     0         0    0.993 mm2  019_release.rst
20   556d4ba  route      +0.069    0.00      n/a        0         0    0.984 mm2  017_clock_channels.rst
21   94a9898  sign-off   +0.183    0.00      +0.050     0         0    0.993 mm2  021_clean_release.rst
22   21d53d8  trunk      n/a       n/a       n/a        n/a       0    0.993 mm2  022_release_1_1.rst
23   214bca8  sign-off   +0.183    0.00      +0.050     0         0    0.993 mm2  022_release_1_1.rst
24   9ebff17  sign-off   +0.183    0.00      +0.050     0         0    0.993 mm2  024_release_1_2.rst
25   ddf02c5  placement  -0.359    -0.62     n/a        n/a       n/a  0.902 mm2  025_grade_150_trials.rst
26   ddf02c5  route      -0.408    -1.51     +0.027     0         0    0.992 mm2  025_grade_150_trials.rst
27   8106c35  route      -0.169    -0.17     +0.035     0         0    0.993 mm2  025_grade_150_trials.rst
28   a7eb6d3  rtl        n/a       n/a       n/a        n/a       n/a  n/a        028_grade_150_rtl.rst
29   a7eb6d3  placement  -1.909    -2.60     n/a        n/a       n/a  0.903 mm2  029_grade_150_closure.rst
30   24bf03c  sign-off   +0.170    0.00      +0.066     0         0    0.999 mm2  029_grade_150_closure.rst
31   6721cfd  route      +0.107    0.00      +0.066     0         0    0.999 mm2  029_grade_150_closure.rst
32   86c3aa2  sign-off   +0.183    0.00      +0.050     0         0    0.993 mm2  032_release_2_0.rst
33   86c3aa2  sign-off   +0.107    0.00      +0.066     0         0    0.999 mm2  032_release_2_0.rst
34   86c3aa2  measure    n/a       n/a       n/a        n/a       n/a  n/a        034_power_baseline.rst
35   4272240  rtl        n/a       n/a       n/a        n/a       n/a  n/a        035_clock_gated_rtl.rst
36   6fbce3b  tree       +0.200    0.00      n/a        n/a       n/a  0.939 mm2  036_clock_tree_trials.rst
37   67fc588  route      -0.053    -0.14     n/a        0         0    0.967 mm2  037_first_route_power.rst
38   75a8fbd  route      -0.155    -1.73     -1.978     n/a       n/a  0.969 mm2  038_clock_tree_closure.rst
39   49a6ea4  sign-off   +0.151    0.00      -0.324     0         0    0.978 mm2  039_release_2_1.rst
40   49a6ea4  sign-off   n/a       n/a       -0.223     0         n/a  n/a        039_release_2_1.rst
41   52a59d5  stopped    n/a       n/a       n/a        n/a       n/a  n/a        041_clock_balance_fixes.rst
42   92bfdd7  sign-off   +0.006    0.00      +0.017     0         0    1.003 mm2  041_clock_balance_fixes.rst
43   92bfdd7  stopped    n/a       n/a       n/a        0         n/a  n/a        041_clock_balance_fixes.rst
44   92bfdd7  timing     +0.146    0.00      n/a        n/a       n/a  1.024 mm2  041_clock_balance_fixes.rst
45   e2e5a08  sign-off   +0.126    0.00      +0.022     0         0    0.995 mm2  045_release_2_1.rst
46   e2e5a08  sign-off   +0.171    0.00      +0.008     0         0    1.015 mm2  045_release_2_1.rst
47   85e1ad9  sign-off   +0.241    0.00      +0.049     0         0    1.016 mm2  047_link_defects.rst
48   85e1ad9  sign-off   +0.082    0.00      -0.009     0         0    1.043 mm2  047_link_defects.rst
49   f2234bf  eco        +0.179    0.00      n/a        0         n/a  0.997 mm2  047_link_defects.rst
50   85e1ad9  cts        n/a       n/a       n/a        n/a       n/a  n/a        047_link_defects.rst
51   3eb0a7e  cts        +0.067    0.00      n/a        n/a       n/a  n/a        051_clock_tree_channels.rst
52   43cdf42  sign-off   +0.159    0.00      +0.038     0         0    0.969 mm2  051_clock_tree_channels.rst
53   43cdf42  sign-off   +0.024    0.00      +0.022     0         3    0.971 mm2  051_clock_tree_channels.rst
54   974a7fd  sign-off   +0.158    0.00      +0.043     0         0    0.976 mm2  051_clock_tree_channels.rst
55   a759cbf  timing     +0.123    0.00      n/a        n/a       0    0.968 mm2  055_replay_timer.rst
56   a759cbf  timing     +0.063    0.00      n/a        n/a       0    0.978 mm2  055_replay_timer.rst
57   366f3bd  stopped    n/a       n/a       n/a        n/a       n/a  n/a        055_replay_timer.rst
58   366f3bd  stopped    n/a       n/a       n/a        n/a       n/a  n/a        055_replay_timer.rst
59   aff1263  sign-off   +0.184    0.00      +0.016     0         0    0.970 mm2  059_replay_timer_layout.rst
60   d0fc432  sign-off   +0.075    0.00      +0.043     0         0    0.974 mm2  059_replay_timer_layout.rst
61   8286eea  timing     +0.233    0.00      n/a        n/a       n/a  n/a        061_antenna_diodes.rst
62   8286eea  stopped    -0.054    n/a       n/a        n/a       n/a  n/a        061_antenna_diodes.rst
63   595b0b5  sign-off   +0.114    0.00      -0.008     0         0    0.981 mm2  061_antenna_diodes.rst
64   595b0b5  sign-off   +0.106    0.00      +0.049     0         0    0.985 mm2  061_antenna_diodes.rst
65   99dd4d8  sign-off   +0.257    0.00      +0.057     0         0    0.981 mm2  065_mode_hold.rst
66   99dd4d8  sign-off   +0.038    0.00      +0.046     0         0    0.985 mm2  065_mode_hold.rst
===  =======  =========  ========  ========  =========  ========  ===  =========  =======================
