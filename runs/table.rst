.. ============================================================================
.. table.rst
.. Flow runs and their figures
.. ============================================================================

=================
Amethyst-VRF Runs
=================

Each run of the flow that decided something is listed below, with its record.
WNS and TNS are setup at SS, hold is at FF, and placement figures use ideal
clocks. Area is the standard-cell area. Synthesis rows give their cell count
in parentheses. Timing after the clock tree uses propagated clocks, the
first full run gives its global-route timing and the router's violations
at its 22nd iteration, and the runs of commits 1364097 and a627133 give the
extracted timing of the routed block before the ECO stage. The rows of
commit f03aa4e give the sign-off timing and the markers of the ECO stage's
router, which the sign-off deck did not find; that deck found 75 M5.W.3
markers on the macro stacks instead. The row of commit a1cb6a4 gives the
sign-off timing and the markers of its ECO router (none). The row of
commit f50c4bc gives the sign-off timing and the 221 markers in its ECO
router's report, which sign-off's routing and DRC checks did not find. The
row of commit b9db2fb gives its sign-off timing; that run failed sign-off
on the static IR drop. The row of commit 9c71d77 gives its sign-off timing;
that run failed sign-off on hold. The row of commit 958aeb9 gives its
sign-off timing and the markers of its ECO router (none). The rows of
commit 1a966fb give the sign-off timing and the markers of the routers of
the frozen ECO stage (388, which sign-off's routing and DRC checks did not
find) and of the counter patch (none). The rows of commit dc4f7bb, whose
grid has four straps over each side macro, give the sign-off timing and
the markers of both routers (none).

====================== =================== ======== ======== ========= ======== ======= ============ ===================
Run                    Stage reached       WNS (ps) TNS (ps) Hold (ps) Overflow DRC     Area (um2)   Record
====================== =================== ======== ======== ========= ======== ======= ============ ===================
EXPANDERS 2 (51,555)   synthesis           not run  not run  not run   not run  not run not recorded sizing.rst
EXPANDERS 3 (54,056)   synthesis           not run  not run  not run   not run  not run not recorded sizing.rst
EXPANDERS 4 (55,895)   synthesis           not run  not run  not run   not run  not run not recorded sizing.rst
default ABC            repair, stopped     -343.9   -195,256 not run   not run  not run not recorded flow_adders.rst
Kogge-Stone, delay ABC detailed placement  -4.6     -23.1    -13.9     not run  not run not recorded flow_adders.rst
M8 straps over rows    power grid          not run  not run  not run   not run  not run not recorded flow_power_grid.rst
Side macro straps,     power grid          not run  not run  not run   not run  not run not recorded ir_side_macros.rst
pdngen trials
EXPANDERS 2            detailed placement  -7.3     -43.8    -14.1     not run  not run 9,596.7      flow_placement.rst
EXPANDERS 2, tree      clock tree, stopped not run  not run  -134.7    not run  not run not recorded flow_clock_tree.rst
CI, clean clone        detailed placement  -7.3     -43.8    -14.1     not run  not run 9,596.7      ci_clone.rst
Development, new tree  clock tree          -2.8     -3.8     +9.9      not run  not run 10,293.1     flow_clock_tree.rst
Development, same      global route        -229.7   -53,195  -42.5     0        not run 10,369.4     flow_global_route.rst
First full, cb61333    detailed route,     -75.2    -17,842  -8.9      0        306     10,276.1     flow_first_full_run.rst
                       not converged
New RTL, f417572       clock tree, stopped -115.3   -658     +10.0     not run  not run 10,283.6     flow_first_full_run.rst
CI, clean clone        placement, checks   not kept not kept not kept  not run  not run not kept     ci_clone.rst
(becc4a5 failed,
7923e74, e11772b pass)
Frozen RTL, 1364097    detailed route,     -185.7   -31,269  -10.2     0        3       10,298.5     flow_frozen_rtl_run.rst
                       ECO failed,
                       sign-off run
Multicycle path and    detailed route      -116.0   -52,303  -33.9     0        0       10,327.2     flow_frozen_rtl_run.rst
macro gap, a627133
ECO with full reroute  ECO                 -45.0    -3,778   -20.2     not kept 0       10,471.5     flow_signoff_run.rst
on a627133's route
Whole sign-off,        ECO, sign-off run   +30.6    0        +8.2      0        0       10,493.6     flow_signoff_run.rst
034a432
Hand-off views of      views, read back    +21.4    0        +8.2      not run  not run 10,493.6     handoff_views.rst
034a432                in OpenSTA
Technology set-up,     technology set-up   not run  not run  not run   not run  not run not run      tech_setup.rst
clean clone, 955b09e
CI, clean clone        detailed placement  -1.0     -2.7     -14.3     not run  not run 9,782.3      ci_clone.rst
(609b865, dea54a4)
ECO slew repair on     ECO                 +30.3    0        +6.9      not kept 0       10,501.4     max_transition.rst
034a432's route
Placement repair to    clock tree          -21.8    -21.8    +9.7      not run  not run 10,424.8     stage_margins.rst
130 ps, f03aa4e
Layer RC refit,        layer RC check      +15.4    0        +0.3      0        353     10,491.5     layer_rc_m4.rst
f03aa4e final
Leaf buffers among     sign-off run        +15.4    0        +0.3      0        353     10,491.5     clock_pin_slew.rst
far registers,
f03aa4e
Five-column macro      sign-off run        +15.4    0        +0.3      0        353     10,491.5     ir_side_macros.rst
stacks, f03aa4e
ECO reroute around     ECO, stopped        not kept not kept not kept  not kept 595     not kept     max_transition.rst
sized-up cells,
f03aa4e's route
Closing start, fdb5757 clock tree, stopped not run  not run  not run   not run  not run not recorded flow_closing_run.rst
Closing run,           ECO, sign-off run   +15.4    0        +0.3      0        353     10,491.5     flow_closing_run.rst
f03aa4e
Gate latency at        clock tree          -6.6     -6.6     +9.8      not run  not run 10,456.7     stage_margins.rst
placement, a1cb6a4
Gates held in place in clock tree          -23.2    not kept not kept  not run  not run not kept     stage_margins.rst
the tree, trial
Gates moved to their   clock tree          -19.8    not kept not kept  not run  not run not kept     stage_margins.rst
registers, a1cb6a4's
7_chains
Closing run, a1cb6a4   ECO, sign-off run   +24.4    0        +9.5      0        0       10,524.0     flow_closing_a1cb6a4.rst
Closing and release    ECO, sign-off run   +11.4    0        +7.9      0        221     10,519.1     flow_closing_f50c4bc.rst
run, f50c4bc
New router call on     ECO route, trial    not run  not run  not run   not run  0       not kept     flow_closing_f50c4bc.rst
f50c4bc's ECO database
CI, own job servers    detailed placement  +45.8    0        -14.2     not run  not run 9,807.7      ci_clone.rst
(d92cd64, 12dd2cb)
One timing-driven      global placement,   not run  not run  not run   not run  not run not kept     ci_clone.rst
placement pass, trial  stopped
Scan enable tree,      detailed placement  +69.2    0        -14.2     not run  not run 9,596.5      ci_clone.rst
trial on f50c4bc's
power grid
Closing run, b9db2fb   ECO, sign-off run,  +18.3    0        +9.8      0        0       10,311.9     flow_closing_b9db2fb.rst
(scan enable tree)     IR failed
Closing run, 9c71d77   ECO, sign-off run,  +24.0    0        -6.0      0        0       10,313.7     flow_closing_9c71d77.rst
(tree, channel pairs,  hold failed
refitted layer RC)
Closing run, 958aeb9   ECO, sign-off run,  +23.3    0        +9.4      0        0       10,317.1     flow_closing_958aeb9.rst
(ECO reads the         SIGNOFF PASS
extraction first)
CI through the chain   legalized chain     not run  not run  not run   not run  not run not recorded ci_clone.rst
stage (b9db2fb,        placement
baec5b9, efcd57d,
9c71d77, 3d4ceda)
Counter ECO, first     ECO edit, before    -536.9   -139,428 +7.1      not run  not run 10,360.8     eco_counters.rst
patch (sum carry out)  repair
Counter ECO, kept      ECO repair,         -206.4   -22,990  +6.4      not run  0       10,368.9     eco_counters.rst
carry, no buffers      extracted
(second patch)
Counter ECO, kept      ECO, trial          +22.6    0        +7.7      not run  0       10,378.3     eco_counters.rst
buffers, trial         sign-off, failed
                       names and goal
84e7aa3, frozen block  frozen, sign-off    +23.8    0        +10.0     0        0       10,317.0     eco_counters.rst
(first candidate)      SIGNOFF PASS
84e7aa3, counter ECO   ECO, sign-off       +24.2    0        +8.0      0        0       10,378.2     eco_counters.rst
by cone copy           SIGNOFF OPEN
                       (nets_rerouted)
Rebuild of 37c1b21,    ECO, final          +24.7    0        +10.0     not run  0       10,317.0     flow_repeatability.rst
repeatability against  (make final)
958aeb9's closing run
Counter patch, trial   ECO, trial          +2.3     0        +9.8      not run  0       10,368.3     eco_patch.rst
of db7d853             sign-off (frozen,
                       lvs, slack)
Counter patch, trial   ECO, trial          +25.4    0        +10.0     not run  0       10,370.2     eco_patch.rst
of 4010c62             sign-off
                       SIGNOFF PASS
1a966fb, frozen block  frozen, sign-off    +13.1    0        +8.1      0        388     10,312.0     eco_patch.rst
(closing run)          SIGNOFF PASS
1a966fb, counter patch ECO, sign-off after +13.6    0        +8.1      0        0       10,365.2     eco_patch.rst
(closing run)          make eco-synth,
                       SIGNOFF PASS
dc4f7bb, frozen block  frozen, sign-off    +21.2    0        +9.6      0        0       10,314.7     eco_patch.rst
(closing run)          SIGNOFF PASS
dc4f7bb, counter patch ECO, sign-off       +21.6    0        +9.6      0        0       10,367.9     eco_patch.rst
(closing run, release  SIGNOFF PASS
1.1)
====================== =================== ======== ======== ========= ======== ======= ============ ===================
