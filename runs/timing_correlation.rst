Flow and sign-off timing
========================

The route ECO and the landing check time the routed database with the router's own extraction, while sign-off extracts the layout again and times each corner on its own. On the 145 MHz database of release 1.1 the flow read the worst setup 0.22 ns better than sign-off, and the route ECO's setup margin of 0.7 ns carries 0.32 ns of such a gap (run record Release 1.1, Layout runs). The gap lies in the flow's parasitics. Its SPEF lacks the corner scaling of capacitance that sign-off applies, and its vias have a tenth of the kit's resistance. With both mended, the flow reads the 20 worst setup ends 7 to 50 ps worse than sign-off and the 20 thinnest hold ends within 4 ps, and the route ECO's margins come down to 0.5 and 0.07 ns. The study was made on release 1.1's layout, ahead of the next one, and repeated on the layout of release 1.2's freeze (below).

Method
------

Sign-off's setup slack at the 20 worst endpoints (func mode, slow corner) and its hold slack at the 20 thinnest (func mode, fast corner) come from ``signoff run signoff/rubavu_sdd.toml --only slack`` with ``-D results=`` pointed at the release 1.1 results. It passed in 373 s with setup +0.157 ns and hold +0.041 ns at 6.896 ns, and its 40 endpoint slacks equal those of the release's own sign-off run to the last digit.

The flow's reading comes from a session of the router on the same database (``6_final.odb``) that does what ``flow/eco_route.tcl`` and ``scripts/check_route.tcl`` do: both corners' Liberty, the constraints, the platform's RC script, one extraction with the platform's rules, and that SPEF read into the slow and the fast corner alike. Each further session changed one thing at a time, so that each cause could be measured alone. The sessions read the same Liberty files as sign-off (the SRAM views that sign-off copies are identical to the kit's), and the same constraint file, which has not changed since the release.

Comparison
----------

All 20 setup ends are registers of the labeler's region engine (``u_labeler.u_engine``), on the paths from ``r1_item_straddle[1]``, ``r2_item_root[15]`` and ``r2_root_equal[0][2]``. Slack is in ns at 6.896 ns. Before is the flow as it stands, after is the flow with the mend below. Gap is the flow's reading minus sign-off's, so a positive gap is a flow that reads too well.

===================== ======== =========== ====== ========== ======
Setup endpoint        Sign-off Flow before Gap    Flow after Gap
===================== ======== =========== ====== ========== ======
r2_upper_sums[58]/D   +0.157   +0.391      +0.234 +0.126     -0.031
r2_upper_sums[54]/D   +0.170   +0.375      +0.205 +0.148     -0.022
r2_upper_sums[52]/D   +0.184   +0.392      +0.208 +0.162     -0.023
r2_upper_sums[62]/D   +0.185   +0.420      +0.235 +0.157     -0.028
r2_upper_sums[63]/D   +0.191   +0.407      +0.216 +0.162     -0.029
r2_upper_sums[68]/D   +0.194   +0.438      +0.243 +0.167     -0.028
r2_upper_sums[119]/D  +0.199   +0.408      +0.209 +0.168     -0.030
r2_upper_sums[60]/D   +0.200   +0.411      +0.211 +0.170     -0.030
r2_upper_sums[55]/D   +0.204   +0.437      +0.233 +0.173     -0.031
r2_upper_sums[57]/D   +0.205   +0.445      +0.240 +0.182     -0.023
r2_upper_sums[65]/D   +0.207   +0.438      +0.232 +0.178     -0.028
r2_upper_sums[67]/D   +0.207   +0.421      +0.214 +0.178     -0.029
r2_upper_sums[56]/D   +0.209   +0.440      +0.231 +0.171     -0.038
arm_root[15][5]/D     +0.211   +0.386      +0.175 +0.161     -0.050
r2_upper_sums[53]/D   +0.219   +0.423      +0.204 +0.198     -0.021
r2_root_equal[2][1]/D +0.219   +0.455      +0.236 +0.196     -0.022
arm_root[10][7]/D     +0.226   +0.428      +0.202 +0.182     -0.044
r2_upper_sums[64]/D   +0.244   +0.474      +0.230 +0.217     -0.027
r2_upper_sums[61]/D   +0.245   +0.468      +0.223 +0.215     -0.030
arm_root[21][2]/D     +0.246   +0.537      +0.291 +0.239     -0.007
===================== ======== =========== ====== ========== ======

The thinnest hold ends are the control interface's outputs and SRAM data inputs:

======================================== ======== =========== ====== ========== ======
Hold endpoint                            Sign-off Flow before Gap    Flow after Gap
======================================== ======== =========== ====== ========== ======
s_axil_rdata[24]                         +0.041   +0.049      +0.008 +0.043     +0.003
s_axil_bvalid                            +0.048   +0.054      +0.006 +0.049     +0.001
s_axil_rdata[29]                         +0.054   +0.059      +0.005 +0.055     +0.001
s_axil_rdata[16]                         +0.059   +0.065      +0.005 +0.061     +0.001
s_axil_rdata[14]                         +0.064   +0.079      +0.016 +0.062     -0.001
u_tile_store.u_tb_a0.u_macro/A_DIN[29]   +0.066   +0.105      +0.039 +0.066     -0.000
s_axil_wready                            +0.066   +0.070      +0.004 +0.067     +0.001
u_tile_store.u_tb_b2.u_macro/A_DIN[24]   +0.067   +0.081      +0.014 +0.067     -0.000
u_labeler.g_eq[1].u_eq.u_macro/A_DIN[1]  +0.068   +0.083      +0.015 +0.072     +0.004
u_labeler.g_eq[1].u_eq.u_macro/A_DIN[3]  +0.069   +0.089      +0.020 +0.071     +0.002
u_tile_store.u_tb_b0.u_macro/A_DIN[0]    +0.069   +0.089      +0.021 +0.071     +0.002
s_axil_rdata[26]                         +0.069   +0.077      +0.008 +0.070     +0.001
u_labeler.g_rs[3].u_rs.u_macro/A_DIN[18] +0.069   +0.095      +0.025 +0.066     -0.003
s_axil_rdata[28]                         +0.070   +0.077      +0.007 +0.070     +0.001
s_axil_arready                           +0.070   +0.072      +0.001 +0.071     +0.001
s_axil_rdata[30]                         +0.071   +0.077      +0.006 +0.072     +0.001
u_labeler.g_rs[3].u_rs.u_macro/A_DIN[33] +0.071   +0.098      +0.027 +0.073     +0.002
s_axil_rdata[25]                         +0.072   +0.080      +0.008 +0.073     +0.002
s_axil_rdata[20]                         +0.072   +0.079      +0.007 +0.073     +0.001
s_axil_rdata[18]                         +0.073   +0.079      +0.006 +0.073     +0.001
======================================== ======== =========== ====== ========== ======

Gaps are taken from the unrounded slacks. Before the mend the flow reads every one of the 40 ends too well, setup by 0.175 to 0.291 ns (mean 0.224) and hold by 1 to 39 ps, most at the SRAM data pins. After it, the flow reads setup 7 to 50 ps worse than sign-off and hold within 4 ps either way.

Cause
-----

Each session below changes one thing against the flow as it stands. Figures are the gap in ns at the same 40 ends, as mean and range.

============================================ ========================= =========================
Session                                      Setup gap, 20 ends        Hold gap, 20 ends
============================================ ========================= =========================
flow as it stands                            +0.224 (+0.175 to +0.291) +0.013 (+0.001 to +0.039)
constraints read after the parasitics        +0.224 (+0.175 to +0.291) +0.013 (+0.001 to +0.039)
via resistance of the kit's LEF              +0.199 (+0.150 to +0.254) +0.013 (+0.001 to +0.030)
capacitance 12% up at slow, 12% down at fast +0.009 (-0.025 to +0.031) +0.000 (-0.009 to +0.009)
both of the last two (the mend)              -0.029 (-0.050 to -0.007) +0.001 (-0.003 to +0.004)
flow's timer on sign-off's own SPEF files    -0.001 (-0.002 to +0.000) +0.000 (-0.000 to +0.001)
============================================ ========================= =========================

The last row settles where the gap lies. Given sign-off's parasitics, the flow's timer reproduces sign-off's slack within 2 ps at all 40 ends, so the cell models, the derates, clock latency and reconvergence pessimism, and the port budgets are read alike. The whole gap is in the parasitics, and it has two causes in the flow's scripts and one in the extraction itself.

The first and largest is the extraction corner. Sign-off extracts the layout once with the kit's rules and writes each corner's SPEF with the capacitance unit scaled, 12% up for the slow corner and 12% down for the fast one. The flow reads its nominal SPEF into both corners, so it times setup with 12% less wire capacitance than sign-off.

Headers of the three SPEF files that sign-off's slack check wrote for the 145 MHz database of release 1.1:

.. code-block:: text

   slow_1p08V_125C.spef   *C_UNIT 1.12 PF
   typ_1p20V_25C.spef     *C_UNIT 1 PF
   fast_1p32V_m40C.spef   *C_UNIT 0.88 PF

The 150 MHz ECO and the hand-off views already scale the flow's SPEF in this way (run record Timing ECO rounds to 150 MHz, Timing against sign-off), but the route ECO and the landing check do not. On the worst path the clock tree and the data path both slow down. In sign-off the launch clock reaches ``r1_item_straddle[1]`` 0.16 ns later than in the flow, against 0.12 ns later at the capture register, and the data path from the clock pin to D is 0.23 ns longer, where each size-1 and size-2 driver of the long fan-out nets adds 13 to 45 ps.

Worst setup path of the 145 MHz database of release 1.1 at 6.896 ns, as the flow read it before and after the mend and as sign-off read it:

.. code-block:: text

   stage                         load fF (flow / mended / sign-off)   delay ns (flow / mended / sign-off)
   clkbuf_1_0__f_core_clk/X      150.24 / 164.37 / 164.89             0.2115 / 0.2469 / 0.2496
   rebuffer22724/X  buf_2         86.45 /  94.66 /  96.48             0.3658 / 0.3854 / 0.3892
   rebuffer45444/X  buf_1         54.49 /  58.83 /  59.70             0.4430 / 0.4816 / 0.4879
   launch clock at the register                                       2.0643 / 2.2233 / 2.2237
   data arrival                                                       7.8521 / 8.2739 / 8.2385
   slack                                                              0.4183 / 0.1259 / 0.1568

The second is the via resistance. The platform's RC script sets every via layer to a tenth of the kit's LEF value (2 ohm a cut on Via1 to Via4, against 20), for its estimates. The database keeps that value from the earlier stages (the routed database reads 2.0 ohm on Via1 before the script is sourced again), so the router's extraction builds every via with it. Sign-off's extraction sets the LEF's values (Cont 22, Via1 to Via4 20, TopVia1 4 and TopVia2 2.2 ohm). Vias carry most of a net's resistance in this kit, so the flow's nets had 22% of sign-off's total resistance. This costs setup 25 ps on average at the 20 ends and hold up to 9 ps.

What remains is the extraction itself. With both mends the two SPEF files hold the same resistance within half a percent, but the router's extraction finds more capacitance on short nets and a little less on long ones, against sign-off's nominal file:

================== ====== ======================================= ================
Net capacitance    Nets   Capacitance ratio, median (10% to 90%)  Resistance ratio
================== ====== ======================================= ================
under 5 fF         120121 1.128 (1.034 to 1.313)                  0.996
5 to 20 fF         49706  1.034 (0.999 to 1.086)                  0.995
20 to 50 fF        14405  1.001 (0.972 to 1.026)                  0.995
over 50 fF         5443   0.991 (0.962 to 1.009)                  0.996
================== ====== ======================================= ================

Total capacitance is 1.9% above sign-off's. The two extractions model coupling differently (one net of about 1.5 fF has 20 couplings in the flow's file and 8 in sign-off's), and both read the same rules file. The metal layers' values in the platform's RC script do not reach the routed extraction, since resistance matches once the vias are set. The surplus on short nets makes the mended flow read the worst paths 7 to 50 ps worse than sign-off, and the shortfall on long nets lets it read some paths with long nets driven by size-1 gates up to 0.11 ns better (``u_labeler.eq_write_data[4]``, whose ``nand4_1`` drives 74.6 fF in the flow's file and 78.3 fF in sign-off's).

Spread over all ends
--------------------

The margins must hold for the ends near them, not only for the worst 20. Over every end with under 1 ns of sign-off setup slack and under 0.15 ns of hold slack, the gap before and after the mend is:

======================= ===== ==================================== ====================================
Sign-off slack, ns      Ends  Gap before: median, 95%, largest     Gap after: median, 95%, largest
======================= ===== ==================================== ====================================
setup under 0.25        21    +0.230, +0.246, +0.291               -0.028, -0.021, -0.007
setup 0.25 to 0.40      156   +0.201, +0.364, +0.465               -0.037, +0.026, +0.095
setup 0.40 to 0.50      197   +0.191, +0.357, +0.598               -0.037, +0.023, +0.089
setup 0.50 to 1.00      2458  +0.108, +0.305, +0.577               -0.042, +0.013, +0.112
hold under 0.10         102   +0.015, +0.032, +0.042               +0.001, +0.004, +0.006
hold 0.10 to 0.15       1369  +0.010, +0.028, +0.054               +0.001, +0.004, +0.019
======================= ===== ==================================== ====================================

The 150 MHz database of release 1.1 at 6.666 ns gives the same picture. Sign-off reads setup +0.029 ns and the flow as it stands +0.216 ns. The 150 MHz ECO's own way, with scaled capacitance but the platform's via resistance, reads +0.064 ns and its 20 worst ends 8 ps worse to 0.104 ns better than sign-off, which is more than that ECO's setup margin of 0.06 ns. With the mend the flow reads +0.026 ns and the 20 worst ends within 39 ps either way, and hold within 4 ps.

Mend
----

The flow's routed timing should extract with the kit's via resistance and read the SPEF at each corner with sign-off's capacitance scale. In ``flow/eco_route.tcl`` both extractions go through one procedure that sets the via layers to the LEF's resistance, extracts, writes the nominal SPEF and reads it scaled by 1.12 into the slow corner and by 0.88 into the fast one. ``scripts/check_route.tcl`` does the same, so that the landing check's slack is the one that the ECO works to. The mended landing check reads setup +0.126 ns and fast hold +0.043 ns on the release 1.1 database in func mode, against +0.375 and +0.049 ns before, and stays above zero on the 150 MHz database (+0.026 ns at 6.666 ns in a session with the same parasitics).

Margins
-------

The setup margin was 0.4 ns of sign-off slack plus the 0.32 ns by which the flow read too well (run record Release 1.1, Layout runs). After the mend the flow reads the ends that set the worst slack 7 to 50 ps too badly, so those need no allowance, but an end with 0.25 to 0.50 ns of sign-off slack can read up to 0.095 ns too well. The setup margin is therefore 0.4 + 0.1 = 0.5 ns. The hold margin was 0.06 ns plus a gap of 19 ps at the SRAM data pins. After the mend no end under 0.10 ns of sign-off hold slack reads more than 6 ps too well, so the hold margin is 0.06 + 0.01 = 0.07 ns.

The ECO takes at most 200 setup paths in each path group, so a margin only decides while fewer ends lie inside it. On the release 1.1 database 377 ends read under 0.7 ns in the flow before the mend and 420 under 0.5 ns after it, against 177 under 0.4 ns at sign-off.

Route ECO with the mend
-----------------------

The mended ``flow/eco_route.tcl``, with margins of 0.5 and 0.07 ns, was run in both modes on the release 1.1 database before its route ECO (``5_3_fillcell.odb``), and its DEF judged by sign-off's slack check alone. Its own reading now lies close to sign-off's:

============================================ =================== ===================
Figure at 6.896 ns                           Release 1.1 ECO      Mended ECO
============================================ =================== ===================
Setup, hold margin (ns)                      0.7, 0.08           0.5, 0.07
ECO's reading before, setup and fast hold    +0.315, +0.001      -0.016, -0.011
Drivers sized one up                         566                 598
Delay cells, func and shift passes           11, 11              14, 9
ECO's reading after func, setup and hold     +0.375, +0.068      +0.120, +0.057
Sign-off setup (worst end)                   +0.157              +0.151
Sign-off fast hold (worst end)               +0.041              +0.041
Flow after mend minus sign-off, 20 worst     -0.050 to -0.007    -0.051 to -0.021
============================================ =================== ===================

Both incremental routes ended with no violation. Sign-off's setup came out 6 ps below the release's although 32 more drivers were sized, so on this layout the mend keeps the ECO's result rather than improving it. The thinnest hold is still ``s_axil_rdata[24]`` at +0.041 ns. The control outputs' hold moves with the buffer that the shift pass puts on the forwarded clock ``s_axil_aclk``, which the func pass does not see, and no margin of the func pass reaches it.

Not run or not checked
----------------------

- The OpenROAD timer (openroad, sta) was not run on the flow's SPEF files. Once the router's timer reproduced sign-off on sign-off's files, the gap could only lie in the files.
- The remaining capacitance difference was broken down by net size, not by layer.
- The typical corner, and shift mode beyond its worst figures, were not compared. In shift mode the forwarded clock port ``s_axil_aclk`` reads setup 0.21 ns worse in the flow than at sign-off (+4.06 against +4.27 ns) before and after the mend. Its cause was not looked into.
- The mended ECO's database went through sign-off's slack check only. Its DEF was written from its routed database without the final stage, and electrical limits, DRC, LVS, antennas and the setup at 6.666 ns were not checked on it.
- ``flow/eco_150.tcl`` and ``flow/write_views.tcl`` already scaled the capacitance and got the kit's via resistance with the mend. The 150 MHz ECO's margins of 0.06 ns were not derived again.

Flow and sign-off timing on the release 1.2 candidate
-----------------------------------------------------

The mend of the flow's routed timing was derived on the release 1.1 database (above). The release 1.2 candidate is the first layout routed with it, so the comparison was repeated there at the 20 worst setup ends (func mode, slow corner, 6.896 ns) and the 20 thinnest hold ends (func mode, fast corner). The flow now reads all 20 setup ends too badly, by 0.045 to 0.084 ns, and the 20 hold ends within 4 ps either way. This setup gap is larger than the 0.007 to 0.050 ns left on release 1.1, but its cause has not changed. The router's extraction puts a few percent more capacitance than sign-off's on short and medium nets and a little less on long ones. The new worst paths are long chains of small gates on short nets, and they have no long net to offset the surplus. The route ECO's margins of 0.5 ns for setup and 0.07 ns for hold still fit what remains.

======================================================= ================ ================ ================
Figure at 6.896 ns, func mode                           Release 1.1,     Release 1.1,     Release 1.2
                                                        before the mend  after the mend   candidate
======================================================= ================ ================ ================
Sign-off setup, slow corner (worst end)                 +0.157           +0.157           +0.243
Flow's setup, slow corner (worst end)                   +0.375           +0.126           +0.167
Setup gap at the 20 worst ends, mean                    +0.224           -0.029           -0.073
Setup gap at the 20 worst ends, range                   +0.175 to +0.291 -0.050 to -0.007 -0.084 to -0.045
Sign-off hold, fast corner (worst end)                  +0.041           +0.041           +0.033
Flow's hold, fast corner (worst end)                    +0.049           +0.043           +0.034
Hold gap at the 20 thinnest ends, range                 +0.001 to +0.039 -0.003 to +0.004 -0.003 to +0.004
Largest setup gap, ends under 0.5 ns at sign-off        +0.598           +0.095           -0.041
Largest hold gap, ends under 0.10 ns at sign-off        +0.042           +0.006           +0.009
Setup ends under 0.4 ns at sign-off                     177              177              12
======================================================= ================ ================ ================

Slack is in ns, and a gap is the flow's slack minus sign-off's, so a positive gap is a flow that reads too well.

Method
~~~~~~

Sign-off's figures come from the two slack checks that had already been run on this layout, ``signoff run signoff/rubavu_sdd.toml --only slack,electrical`` at 6.896 ns and ``--only slack`` at 6.666 ns. Both read ``6_final.def`` with the same hash as the flow's results, and their timing tables give the slack of every end. No further sign-off run was needed.

Slack check of the release 1.2 candidate's 145 MHz database at 6.896 ns (``signoff run signoff/rubavu_sdd.toml --only slack,electrical``):

.. code-block:: text

   setup/func/slow_1p08V_125C: 0.24341 ns (at least 0), u_labeler.u_engine.slot_index[17][4]$_DFFE_PP_/Q to u_labeler.u_engine.r2_root_below[0][2]$_DFFE_PP_/D
   figures: period_ns=6.896 setup_slack_ns=0.24341 hold_slack_ns=0.032992

Slack check of the same database at 6.666 ns (``--only slack``):

.. code-block:: text

   figures: period_ns=6.666 setup_slack_ns=0.013409 hold_slack_ns=0.032992

The flow's reading comes from router sessions on ``6_final.odb`` that use the earlier study's timing script with new inputs. Each session reads both corners' Liberty, the constraints and the platform's RC script. It then sets the via resistance that ``scripts/check_route.tcl`` and ``flow/eco_route.tcl`` now set, extracts once with the platform's rules, and reads the SPEF with its capacitance unit scaled by 1.12 into the slow corner and by 0.88 into the fast one. This session reads the same worst slack as the landing check's own run on ``5_route.odb``, and the landing check's own SPEF, read the same way, gives the same slack to the last digit at all 40 ends.

Route checks of the release 1.2 candidate's 145 MHz database on ``5_route.odb`` at 6.896 ns (``make check-route``), func mode:

.. code-block:: text

   PASS  setup func slow: worst slack 0.167 ns
   PASS  hold func fast: worst slack 0.034 ns

Further sessions each took back one part of the mend, and one read sign-off's own SPEF. The same script on the release 1.1 database gave the earlier study's figures again (setup gap -0.050 to -0.007 ns, hold gap -0.003 to +0.004 ns).

Comparison
~~~~~~~~~~

Thirteen of the 20 setup ends are registers of the labeler's region engine (``u_labeler.u_engine``), on paths from ``slot_index[17][4]`` and ``slot_index[10][5]``. The other seven are ``u_reduce.group_terms`` registers, all on paths from ``u_reduce.odd_cube[1]``. Before is the flow as it was before the mend, and after is the flow as it is now.

===================== ======== =========== ====== ========== ======
Setup endpoint        Sign-off Flow before Gap    Flow after Gap
===================== ======== =========== ====== ========== ======
r2_root_below[0][2]/D +0.243   +0.330      +0.086 +0.167     -0.077
r2_root_equal[0][1]/D +0.280   +0.411      +0.131 +0.215     -0.065
r2_root_below[2][0]/D +0.307   +0.422      +0.115 +0.232     -0.075
r2_root_below[1][2]/D +0.312   +0.430      +0.118 +0.235     -0.077
r2_root_equal[1][0]/D +0.316   +0.457      +0.141 +0.253     -0.063
r2_root_below[2][1]/D +0.330   +0.447      +0.116 +0.251     -0.079
r2_root_equal[1][2]/D +0.345   +0.465      +0.120 +0.267     -0.078
r2_root_equal[2][1]/D +0.347   +0.467      +0.120 +0.269     -0.078
r2_root_below[0][1]/D +0.350   +0.456      +0.106 +0.274     -0.076
r2_root_equal[0][2]/D +0.362   +0.464      +0.101 +0.278     -0.084
r2_root_equal[2][0]/D +0.368   +0.471      +0.102 +0.286     -0.082
group_terms[137]/D    +0.382   +0.464      +0.083 +0.306     -0.076
group_terms[141]/D    +0.416   +0.498      +0.082 +0.341     -0.076
group_terms[138]/D    +0.428   +0.510      +0.083 +0.362     -0.065
group_terms[139]/D    +0.432   +0.514      +0.082 +0.368     -0.064
r2_root_below[1][0]/D +0.444   +0.560      +0.116 +0.369     -0.076
group_terms[132]/D    +0.448   +0.526      +0.078 +0.377     -0.071
group_terms[142]/D    +0.472   +0.554      +0.083 +0.397     -0.075
group_terms[136]/D    +0.476   +0.546      +0.070 +0.404     -0.072
r2_item_bundle[55]/D  +0.487   +0.694      +0.207 +0.441     -0.045
===================== ======== =========== ====== ========== ======

The thinnest hold ends are again the control interface's outputs and the SRAMs' address and data inputs:

======================================== ======== =========== ====== ========== ======
Hold endpoint                            Sign-off Flow before Gap    Flow after Gap
======================================== ======== =========== ====== ========== ======
s_axil_rvalid                            +0.033   +0.039      +0.006 +0.034     +0.001
s_axil_rdata[30]                         +0.046   +0.055      +0.008 +0.046     +0.000
s_axil_rdata[31]                         +0.054   +0.066      +0.012 +0.055     +0.002
u_labeler.g_rs[3].u_rs.u_macro/A_ADDR[3] +0.067   +0.089      +0.022 +0.071     +0.004
u_labeler.g_rs[3].u_rs.u_macro/A_ADDR[0] +0.070   +0.092      +0.023 +0.072     +0.002
u_labeler.g_eq[0].u_eq.u_macro/A_ADDR[2] +0.070   +0.081      +0.011 +0.073     +0.003
u_reduce.u_ps1.u_macro/A_DIN[40]         +0.072   +0.092      +0.020 +0.074     +0.002
u_labeler.g_rs[2].u_rs.u_macro/A_ADDR[3] +0.073   +0.092      +0.019 +0.076     +0.003
u_tile_store.u_tb_b1.u_macro/A_ADDR[2]   +0.073   +0.088      +0.015 +0.075     +0.002
s_axil_rdata[17]                         +0.075   +0.089      +0.015 +0.076     +0.001
u_labeler.g_rs[2].u_rs.u_macro/A_DIN[21] +0.076   +0.101      +0.025 +0.079     +0.003
u_labeler.g_rs[2].u_rs.u_macro/A_ADDR[0] +0.076   +0.095      +0.019 +0.078     +0.002
u_tile_store.u_tb_a1.u_macro/A_DIN[17]   +0.076   +0.097      +0.021 +0.074     -0.003
u_tile_store.u_tb_a1.u_macro/A_DIN[6]    +0.077   +0.096      +0.019 +0.074     -0.002
u_reduce.u_ps0.u_macro/A_DIN[49]         +0.077   +0.103      +0.025 +0.081     +0.004
u_tile_store.u_tb_a3.u_macro/A_DIN[17]   +0.077   +0.098      +0.020 +0.074     -0.003
u_tile_store.u_tb_a3.u_macro/A_DIN[6]    +0.078   +0.096      +0.019 +0.075     -0.003
s_axil_wready                            +0.078   +0.084      +0.006 +0.078     +0.000
u_reduce.u_ps2.u_macro/A_DIN[51]         +0.078   +0.108      +0.029 +0.081     +0.003
u_tile_store.u_tb_b0.u_macro/A_DIN[24]   +0.078   +0.114      +0.036 +0.082     +0.004
======================================== ======== =========== ====== ========== ======

Gaps are taken from the unrounded slacks. Without the mend the flow would read setup 0.070 to 0.207 ns too well on this layout, less than half of what it read on release 1.1. With the mend it reads setup 0.045 to 0.084 ns too badly and hold within 4 ps.

Cause
~~~~~

Each session below changes one thing against the flow as it was before the mend. Figures are the gap in ns at the same 40 ends, as mean and range, with release 1.1's means from the earlier study beside them.

============================================ =========================== ====== ========================= ======
Session                                      Setup gap, 20 ends          1.1    Hold gap, 20 ends         1.1
============================================ =========================== ====== ========================= ======
flow before the mend                         +0.107 (+0.070 to +0.207)   +0.224 +0.019 (+0.006 to +0.036) +0.013
via resistance of the kit's LEF              +0.084 (+0.047 to +0.172)   +0.199 +0.019 (+0.006 to +0.038) +0.013
capacitance 12% up at slow, 12% down at fast -0.047 (-0.064 to -0.007)   +0.009 +0.001 (-0.007 to +0.017) +0.000
both of the last two (the flow now)          -0.073 (-0.084 to -0.045)   -0.029 +0.001 (-0.003 to +0.004) +0.001
router's timer on sign-off's own SPEF files  -0.000 (-0.001 to -0.000)   -0.001 +0.000 (-0.000 to +0.000) +0.000
============================================ =========================== ====== ========================= ======

Given sign-off's parasitics, the router's timer again reproduces sign-off within 1 ps at all 40 ends, so the gap lies in the parasitics. Both parts of the mend act as they did on release 1.1. The via resistance takes 23 ps off the flow's setup reading at the 20 ends (25 ps on release 1.1), and the capacitance scale takes 0.154 ns off (0.215 ns).

What is left is the extraction itself, and the two extractions differ on this layout just as they did on release 1.1. Against sign-off's nominal file, with the mended via resistance:

================== ====== ======================================= ================ ===============
Net capacitance    Nets   Capacitance ratio, median (10% to 90%)  Resistance ratio 1.1 median
================== ====== ======================================= ================ ===============
under 5 fF         102754 1.129 (1.033 to 1.313)                  0.996            1.128
5 to 20 fF         41154  1.036 (1.000 to 1.088)                  0.995            1.034
20 to 50 fF        11838  1.003 (0.972 to 1.028)                  0.995            1.001
50 to 200 fF       4351   0.996 (0.965 to 1.011)                  0.996            0.991 (over 50)
over 200 fF        191    0.961 (0.948 to 0.989)                  0.995
================== ====== ======================================= ================ ===============

Total capacitance is 2.0% above sign-off's (1.9% on release 1.1), and total resistance 0.4% below. The gap grew because the worst paths changed. The stages of the compared setup paths, timed once with the flow's parasitics and once with sign-off's, differ as follows (mean for each path, flow minus sign-off, in the router's timer):

======================== ================= ================= ==================== ====================
Stage                    1.1 stages a path 1.2 stages a path 1.1 delay, ps a path 1.2 delay, ps a path
======================== ================= ================= ==================== ====================
launch clock             13.0              12.0              -1.2                 -2.4
data, nets under 5 fF    6.8               5.1               +10.7                +12.3
data, 5 to 20 fF         9.6               17.6              +18.7                +34.5
data, 20 to 50 fF        7.9               8.7               +12.0                +23.3
data, over 50 fF         3.8               0.7               -8.0                 +0.6
capture clock            13.0              12.0              +4.1                 -3.3
slack                                                        -28.6                -72.5
======================== ================= ================= ==================== ====================

The table covers 16 of release 1.1's 20 paths and 18 of the candidate's, because the other paths take a different route through the logic in the two sessions. On release 1.1 the worst paths drove about four long nets each, which the flow reads about 1% light, and that took back 8 ps. The candidate's worst paths have 31 data stages on nets under 50 fF against 24, nearly twice as many of them on nets of 5 to 20 fF, and almost no long nets. Most stages are size-1 and size-2 gates, so each surplus femtofarad costs several picoseconds.

Worst setup path of the release 1.2 candidate's 145 MHz database at 6.896 ns, stage by stage, from router sessions on the flow's and on sign-off's SPEF:

.. code-block:: text

   stage                     load fF (flow / sign-off)   delay ns (flow / sign-off)
   _127835_/Y  nand4_1       11.98 / 11.33               0.3386 / 0.3288
   _127846_/Y  nor4_1         5.01 /  4.76               0.3403 / 0.3324
   _240079_/Y  a22oi_1        9.77 /  9.24               0.2345 / 0.2285
   _241053_/Y  o21ai_1       12.08 / 11.74               0.2909 / 0.2868
   _241117_/Y  a21oi_1        7.85 /  7.52               0.2133 / 0.2087
   launch clock at the register                           2.0461 / 2.0494
   clock pin to D                                         6.1090 / 6.0359
   capture clock at the register                          8.7400 / 8.7456
   slack                                                  0.1666 / 0.2429

The same difference shows the other way on paths with long nets. The one end under 1 ns of sign-off slack that the flow reads more than 0.05 ns too well is ``u_tile_store.pixel_data[23]`` (sign-off +0.832, flow +0.968). Its path drives three nets of 100 to 290 fF from a ``buf_2``, an ``a22oi_1`` and another ``buf_2``, and the flow reads each 5% light (272.4 against 287.0 fF, 101.5 against 106.8 fF, 202.9 against 215.7 fF). Hold ends that read too well come from the scatter of the same difference, where a register's output net reads heavy in the flow (``u_reduce.u_ps2.u_macro/A_DIN[53]``, whose driving register sees 113.4 against 104.9 fF, reads 20 ps too well at +0.126 ns).

Spread over all ends
~~~~~~~~~~~~~~~~~~~~

The margins must hold for every end near them, not only the worst 20. Over every end with under 1 ns of sign-off setup slack and under 0.15 ns of hold slack:

======================= ===== ==================================== ====================================
Sign-off slack, ns      Ends  Gap before: median, 95%, largest     Gap after: median, 95%, largest
======================= ===== ==================================== ====================================
setup under 0.25        1     +0.086, +0.086, +0.086               -0.077, -0.077, -0.077
setup 0.25 to 0.40      11    +0.116, +0.141, +0.141               -0.077, -0.063, -0.063
setup 0.40 to 0.50      11    +0.082, +0.209, +0.209               -0.071, -0.041, -0.041
setup 0.50 to 1.00      847   +0.071, +0.270, +0.587               -0.052, +0.004, +0.135
hold under 0.10         78    +0.020, +0.036, +0.043               +0.001, +0.005, +0.009
hold 0.10 to 0.15       1302  +0.015, +0.042, +0.062               +0.001, +0.003, +0.020
======================= ===== ==================================== ====================================

On sign-off's own SPEF the router's timer reads 45 of these 870 setup ends and 13 of the 1,380 hold ends 4 to 114 ps worse than sign-off, and none better. These are scan data pins, the scan outputs, the east output ports' hold and a few registers of the row-surface, reduction and output units, all with more than 0.5 ns of setup or 0.14 ns of hold. Their cause was not looked into, since none of them lies near a margin.

Margins
~~~~~~~

The setup margin is 0.4 ns of sign-off slack plus 0.1 ns for ends that the flow reads too well. On the candidate no end under 0.5 ns of sign-off slack reads too well at all. All 23 read 0.041 to 0.084 ns too badly, so the 0.5 ns margin covers them with more than 0.1 ns to spare. The allowance is still needed. On release 1.1 ends between 0.25 and 0.50 ns read up to 0.095 ns too well, and on this layout the long-net path above reads 0.135 ns too well at 0.83 ns. The setup margin of 0.5 ns therefore stands. The flow's pessimism makes the ECO take in more ends than it needs to, but few at this layout's slack. In the flow 39 ends read under 0.5 ns, against 12 under 0.4 ns at sign-off, far from the 200 paths that the ECO takes in each group.

The hold margin is 0.06 ns plus 0.01 ns. The largest over-read at an end under 0.10 ns of sign-off hold slack is 9 ps (``u_reduce.u_ps2.u_macro/A_DIN[40]``, +0.094 ns at sign-off), so 0.07 ns still fits, with 1 ps to spare. The thinnest ends lie below the 0.06 ns that the margin aims at (``s_axil_rvalid`` +0.033 ns, ``s_axil_rdata[30]`` +0.046 ns, ``s_axil_rdata[31]`` +0.054 ns), but the flow reads all three within 2 ps, so the gap is not what left them there. A session on the database that the route ECO's func pass wrote reads these outputs at +0.075 to +0.097 ns. The shift pass then put a hold buffer ahead of the port buffer of the forwarded clock ``s_axil_aclk``, which these outputs are timed against, and all three lost about 42 ps of hold in that pass.

Log lines of the route ECO on the release 1.2 candidate's 145 MHz database (``flow/eco_route.tcl`` in ``make route``), func and shift passes:

.. code-block:: text

   func pass    eco before: setup 0.243 hold 0.014
   func pass    eco after: setup 0.167 hold 0.071
   shift pass   eco hold buffer before the port buffer of s_axil_aclk
   shift pass   eco after: setup 4.227 hold 0.053

No hold margin of the func pass reaches these ends.

At 6.666 ns
~~~~~~~~~~~

Sign-off's check at 6.666 ns reads setup +0.013 ns and hold +0.033 ns on the same layout. The flow reads -0.063 ns and +0.034 ns, with the same gap at the 20 worst ends (-0.084 to -0.045 ns) and at the 20 thinnest (-0.003 to +0.004 ns). The 150 MHz ECO extracts in the same way and read -0.063 ns at its start, a miss that sign-off does not see. Its own margins of 0.06 ns were not derived again.

Not run or not checked
~~~~~~~~~~~~~~~~~~~~~~

- No sign-off run was made for this comparison. The two existing slack checks of the candidate served, and their inputs match the flow's results.
- The route ECO's input database was not compared with sign-off. The ECO's own setup reading fell from +0.243 to +0.167 ns across its func pass, and why was not looked into.
- The typical corner and shift mode were not compared.
- The capacitance difference was broken down by net size, not by layer or coupling.
- The cause of the ends that the router's timer reads worse than sign-off on sign-off's own SPEF (scan pins, scan outputs, east output hold) was not looked into.
- The 150 MHz ECO's margins were not derived again from the comparison at 6.666 ns.

Via resistance from the technology LEF
--------------------------------------

The route ECO, the 150 MHz ECO, the views and the route checks had the via resistance typed into each script. They now source ``flow/via_resistance.tcl``, which reads the ``RESISTANCE`` line of every ``LAYER`` block in the kit's technology LEF (``sg13g2_tech.lef`` under ``PLATFORM_DIR``) and sets it on each cut layer of the database. A cut layer without a value in the LEF stops the session. The LEF gives the values that were typed in, 20 ohm a cut on Via1 to Via4, 4 ohm on TopVia1 and 2.2 ohm on TopVia2. It also gives 22 ohm on Cont, which the database already held, since the platform's RC script leaves Cont alone.

Each session was run at four threads on release 1.2's databases, once with the scripts before the change and once after, with the outputs written outside that build:

=========================================== ======================== ===============================================
Session                                     Database                 Before and after the change
=========================================== ======================== ===============================================
route checks, func and shift, 6.896 ns      145 MHz, ``5_route.odb`` same SPEF, same slack lines and verdicts (setup
                                                                     +0.167, fast hold +0.034 ns in func)
route ECO, func pass                        145 MHz,                 same SPEF and output database, byte for byte
                                            ``5_3_fillcell.odb``     (setup +0.243 before, +0.167 after)
150 MHz ECO, report steps of round 0,       150 MHz, ``6_final.odb`` same figures, end, path and instance files
shift and func, 6.666 ns                                             (setup +0.006, fast hold +0.071 ns)
views, func at the slow corner              145 MHz, ``6_final.odb`` same SPEF, SDC, netlists and abstract
=========================================== ======================== ===============================================

The comparison does see a wrong value. With the via layers left at the RC script's tenth, the route checks wrote a different SPEF and read setup +0.1867 ns and fast hold +0.0341 ns in func, against +0.1666 and +0.0339 ns.

On a copy of the LEF with the ``RESISTANCE`` line of Via3 taken out (its commented-out line stays), a session that read the 145 MHz routed database and sourced the script stopped with exit status 1 and ``via resistance: no RESISTANCE for cut layer Via3``.

``make`` was not run with the change. The edit of ``flow/eco_route.tcl`` changes the layout stamp, so a build folder of release 1.2 lays the block out again at its next ``make``. ``flow/via_resistance.tcl`` itself is left out of the stamp and is a prerequisite of the route stage, the 150 MHz ECO and the views.
