Runs
====

One row a run that decided something. WNS and TNS are setup at the slow
corner, hold at the fast corner. A dash is a figure the run did not reach.
Figures come from sign-off where the run reached it (R05, R09, R11, R13, R16, R16b, R17, R18, R19, R20, R21, R22, R24, R25), else from the
last stage's own estimate (R06: global route; its DRC count is the
router's markers when it was stopped; R07: the first pass of setup repair
at global route, where it was stopped, and hold before repair; R12: the
router's markers when it was stopped; R15: global route's own estimate,
and the router's markers when the session ended; R16: DRC is the router's
markers left, of which sign-off saw one short; t20, a trial with a placement change that the flow took in t25's form:
the SLVT stage's session and the router's markers; t21, t20 with a
changed SLVT stage: sign-off, which failed on port register skew; t22,
t21 with an early side to the port skew step: global route's own
estimate; t23 to t25: global placement and the floorplan check only;
t26 and t27: the clock trunks routed alone, no other figure; t28 and
t29: the router's markers at the end of each form that ran to its end;
t30: the clock repair stage's own estimate; R26: global route's own
estimate and the router's markers, as the run had not reached sign-off
when it was stopped).

===== ========== ============== ========= ========== ====== ======== ===== ============ =============================
Run   Commit     Stage reached  WNS (ps)  TNS (ns)   Hold   Overflow DRC   Area (um2)   Record
===== ========== ============== ========= ========== ====== ======== ===== ============ =============================
R01   d20e4d6    RTL bench      \-        \-         \-     \-       \-    \-           r01-bench-integration.rst
R02   1747b79    synthesis      \-        \-         \-     \-       \-    6,500        r02-lanes.rst
R02+  c8657ed    synthesis      \-        \-         \-     \-       \-    9,155        r02-flow-synthesis.rst
R03   675a62c    detail place   -1,617    -1,370     \-     \-       \-    22,029       r03-first-placement.rst
R04   922207d    detail place   -5.5      -0.030     \-     \-       \-    22,794       r04-registered-ports.rst
R05   9c725a7    sign-off       -46.5     -0.142     -3.7   0        0     23,821       r05-first-route.rst
R06   9dec1dd    detail route   -8.4      -0.021     +9.8   0        201   23,802       r06-frozen-outline.rst
R07   3afe9c2    global route   -536.3    -37.2      -34.8  0        \-    \-           r07-state-encoding.rst
R09   7574f1d    sign-off       -20.9     -0.072     +5.1   0        0     23,755       r09-routed-fixed-rtl.rst
R09+  855e912    sign-off       +3.9      0          +2.3   0        0     23,755       r09-routed-fixed-rtl.rst (SLVT swap)
R11   1809c8c    sign-off       +7.6      0          -2.9   0        0     23,783       r11-one-command.rst
R12   d02eb79    detail route   \-        \-         \-     0        196   \-           r13-clean-trunks.rst (stopped)
R13   7344c48    sign-off       +20.0     0          -1.5   0        0     23,654       r13-clean-trunks.rst
R15   e328cd4    detail route   -26.2     -0.077     +15.0  0        12    24,012       r15-clock-targets.rst (stopped)
R16   d61630e    sign-off       +23.0     0          +3.4   0        3     23,852       r16-route-rounds.rst
R16b  f8cb47d    sign-off       +23.0     0          +3.4   0        0     23,852       r16-route-rounds.rst (fix stage)
R17   0cdd2dc    sign-off       +31.1     0          +1.4   0        0     23,851       r17-port-skew-resize.rst
R18   a511951    sign-off       +31.1     0          +1.4   0        0     23,851       r18-slew-rounds.rst
R19   3a272e6    sign-off       +31.1     0          +1.4   0        0     23,851       r19-clean-run.rst
R20   ccf2b53    sign-off       +28.2     0          +5.0   0        0     23,959       r20-clean-run.rst
R21   decd47e    sign-off       +28.3     0          +5.6   0        0     23,959       r21-trunk-rounds.rst
R22   9e0d7f4    sign-off       +27.7     0          +5.8   0        0     23,959       r22-held-trunks.rst
R24   fbe1242    sign-off       +31.5     0          +3.1   0        0     24,007       r24-rtl-mends.rst (fails on clock slew)
R25   5157b2d    sign-off       +31.5     0          +3.1   0        0     24,007       r25-clock-copy.rst (fails on clock slew; to the trunk rounds at 4e8f63e)
R26   3632b6f    trunk rounds   -14.4     -0.044     +14.7  0        0     24,173       r26-clock-split.rst (clock split stage; stopped in the trunk rounds; global route estimate)
R27   a724e75    sign-off       +30.5     0          +2.2   0        0     24,013       r27-clock-split-signoff.rst (open: data slew at SS, clock layers 1 of 326)
t20   3a272e6+   SLVT           -32.8     -0.114     +3.0   0        0     \-           t19-selector-window.rst (trial)
t21   3a272e6+   sign-off       +20.1     0          +5.6   0        0     24,008       t19-selector-window.rst (trial)
t22   82f426b+   global route   -8.3      -0.140     +14.2  0        \-    \-           t19-selector-window.rst (trial)
t23   08af7fb+   global place   \-        \-         \-     \-       \-    \-           t19-selector-window.rst (trials, floorplan check)
t24   08af7fb+   global place   \-        \-         \-     \-       \-    \-           t19-selector-window.rst (trial, stopped)
t25   ee80cf8+   global place   \-        \-         \-     \-       \-    \-           t19-selector-window.rst (trials, floorplan check)
t26   3a272e6+   detail route   \-        \-         \-     \-       \-    \-           t26-trunks-alone.rst (trial, clock trunks alone)
t27   ccf2b53+   detail route   \-        \-         \-     \-       \-    \-           t26-trunks-alone.rst (trial, padded trunk cells)
t28   ccf2b53+   detail route   \-        \-         \-     \-       0     \-           t28-trunk-guides.rst (trials t28a to t28i, trunk guides)
t29   decd47e+   detail route   \-        \-         \-     \-       0     \-           t29-trunks-held.rst (trials t29a to t29g, trunks with the other nets held)
t30   5157b2d+   clock repair   -0.7      \-         +9.7   \-       \-    \-           r25-clock-copy.rst (trial, port skew moves refused onto slow nets; estimate)
===== ========== ============== ========= ========== ====== ======== ===== ============ =============================

``signoff.csv`` holds the main figures of the last whole sign-off run,
written by ``signoff run --record`` (``make signoff
SIGNOFF_ARGS=--record``). It is R27's (record r27-clock-split-signoff.rst),
which ended ``SIGNOFF OPEN`` with one data pin's slew at SS pending.
R25's, which held the same figures as R24's, is the file as committed
up to a724e75; R22's up to 757f32e, R21's up to 7e09478, and R20's,
from an empty build folder at commit ccf2b53, up to 2398001. Sign-off's ``record``
check compares later runs with it.
