=====================================================
Runs L2 to L4: lane clock tree, routing and finishing
=====================================================

These runs take ``rrc_lane`` from the placed database of run L1 to a routed,
filled and streamed layout with its views. The stages are ``make lane-cts``
(``flow/lane/cts.tcl``), ``make lane-route`` (``flow/lane/route.tcl``),
``make lane-finish`` (``flow/lane/finish.tcl``) and ``make lane-views``, each
with OpenROAD on 4 threads. ``make lane-signoff`` runs the whole sign-off on
the result. Runs L2 and L3 were made on copies of the placed database, and
run L4 is the flow as it now stands.

1. Run L2: clock tree
=====================

The tree is built from BUFx12 at the root to leaf buffers of 24 flops, with
clock wires estimated on M5 (19 ohm/um) in place of the platform's
51 ohm/um. It came out at three levels (root, 8 branch buffers, 90 leaf
buffers) with an estimated mean insertion of 198 ps at SS and a spread of
13 ps over the flops. The builder also added 18 dummy loads to balance the
branches, which serve no function, so the tree is now built with
``-dont_use_dummy_load``. Without them the estimated spread is 15 ps.

Every hold miss was on an input port. The ports have a minimum delay of 0 ps
from the mean clock arrival, and with 5% OCV on a 200 ps insertion the early
launch and the late capture lie 35 ps apart before uncertainty and the
flop's hold time are added:

.. code-block:: text

   182.4 ^ coef_r[104]$_DFF_P_/CLK          (reference register, early)
   183.6 v g_select[0].candidate[11]$_DFF_P_/D
   217.6 ^ g_select[0].candidate[11]$_DFF_P_/CLK   (capture, late)
   233.4   data required time
   -49.9   slack (VIOLATED)

Repair inserted 1,446 hold buffers (5.5% of the area) for 371 endpoints. A
fresh timing session on the same database then read +1.7 ps of hold at FF
where the flow had read +6.3 ps. Two things differed. The flow had read the
SDC again before it estimated parasitics, so the register that the port
budgets count from was chosen on latencies without wires, and the fresh
session estimated the clock wires with the platform's resistance. With the
SDC read after the estimate, and M5 clock wires in both, the two sessions
agree within 0.2 ps.

2. Run L3: routing and finishing
================================

Global routing ended with no overflow. Demand was 30% of M2, 41% of M3, 4%
of M4 and 8% of M5. Detailed routing went from 3,759 violations after the
first pass to none after seven passes in 18 minutes.

The extracted layout is faster than every estimate before it. The mean
clock arrival at SS fell from 198 ps to 167 ps, and the root net carries
15.3 fF extracted against 24.1 fF in the global route estimate. The skew
between leaf groups also moved by a few picoseconds, so that hold at FF on
the extracted wires was +1.7 ps, with 11 endpoints under the 6 ps margin.
All of them are input paths, ten into ``g_select`` and one from
``scan_in[0]``. Three faults in the flow were found on the way to a clean
fix.

- The finishing stage first read -7.8 ps of hold at FF. ``extract_parasitics``
  annotates only the first corner, so FF was timed without wires. The SPEF is
  now written and read back for both corners.
- A hold fix in the same session as the extraction broke the wires of
  1,464 nets for the router (``checkConnectivity break``), which then stopped
  with a segmentation fault. Extraction drops the router's patches. The
  routing stage now saves its database before it extracts, and the finishing
  stage makes the fix on the saved database with that SPEF.
- In the routing stage the global router found no clock nets, because the SDC
  was read only after it. The SDC is now read ahead of the router, which
  finds 100 clock nets. Layer use did not change.

The fix on the saved database added 11 buffers and routed 22 nets again in
10 minutes with no violation, and left +6.1 ps of hold at FF.

A trial sign-off of this layout failed one check, ``electrical``:

.. code-block:: text

   fail slew/func/SS: 2147 pins over; worst g_add1[0].g_channel[1].u_adder.a[11]$_DFF_P_/SE 43.17 ns (at most 0.32)
   fail port_buffers: 2 ports meet logic with no buffer or pad between: lane_rst_n, scan_out[1]

The scan enable is held by case analysis in both modes, so no repair had
touched its 2,146 loads on one net. The clock tree stage now adds a buffer
on every port except the clock and the scan enable, and releases the case
analysis for one repair, which builds a tree of 97 buffers for the enable.
The input buffers also take part of the hold delay, so the hold buffers
fell from 1,446 to 1,056.

3. Run L4: the flow as committed
================================

The clock tree stage inserted 366 input and 27 output buffers, the enable
tree and 1,056 hold buffers. Global routing added 5 hold buffers, and
detailed routing went from 3,541 violations to none in four passes
(12.6 minutes). On the extracted wires hold at FF was +5.5 ps, so the
finishing stage added 2 buffers and routed 4 nets again, with no violation.

.. code-block:: text

   Hold on extracted parasitics: worst 5.5 ps
   Hold: 2 buffers, 4 nets routed again
   Detailed route after hold fix: 0 violations
   Stage 7_final: worst slack max 153.5;worst slack min 6.2;tns max 0.0

The table compares the placed lane of run L1 with runs L3 and L4. Slack,
clock and drop figures are sign-off's, on its own extraction. The insertion
is the mean arrival at the flops, counted from the input of the driver that
sign-off puts on ``clk_lane`` (11 ps at SS), so the lane's own part is
about 158 ps.

.. table:: Lane figures by run

   =================================== ============ ============ ============ ==============
   Figure                              L1 placed    L3           L4           Target
   =================================== ============ ============ ============ ==============
   setup WNS at SS (ps)                +177.0       +150.2       +153.5       0 or more
   setup TNS at SS (ps)                0            0            0            0
   hold at FF (ps)                     .            +6.3         +6.3         4 to 6 margin
   hold at SS (ps)                     .            +20.2        +13.5        4 to 6 margin
   clock insertion at SS (ps)          .            167.0        169.6        under 250
   clock insertion at FF (ps)          .            88.8         89.8         .
   clock skew (ps)                     .            19.9         17.7         aim 30
   clock pin slew at TT (ps)           .            27.7         30.2         60 at most
   hold buffers, share of cell area    .            5.39%        3.84%        under 8%
   SLVT cells                          0%           0%           0%           35% at most
   utilization (cells and taps)        47.8%        51.1%        51.8%        near 58%
   global route overflow               .            0            0            0
   detailed route violations           .            0            0            0
   DRC beyond stock blocks             .            0            0            0
   static IR drop, worse rail          .            0.25%        0.39%        1.0% at most
   =================================== ============ ============ ============ ==============

Run L4 used 1,063 hold buffers of 77.5 um2 in 2,019.0 um2 of cells. The
stages took 1.2 minutes for the tree, 15 for routing (two pin access passes
of about 1.5 minutes each, and detailed routing), 7 for finishing with its
hold fix, and under a minute for the three views, 24 minutes in all from
the placed database. A second run from the same scripts gave the same
databases. The whole sign-off took about 8 minutes and passed every check
except ``record``, which fails because ``runs/signoff.csv`` holds no row for
the lane yet. With that item listed in ``signoff/pending`` the verdict is
SIGNOFF OPEN.

The layout picture ``runs/rrc_lane_layout.png`` is the finishing stage's
``7_final.png`` of this run, drawn by KLayout from the GDS with M2 to M5
shown.

The flow's own checks were each seen to fail on a bad input. The row fill
check counted 307 of 307 rows with gaps on the routed database before fill,
and the router's count read one violation from the report of the fifth
pass of run L3.

4. Open items and what was not checked
======================================

- Utilization is 51.8% against the planned 58%. The floorplan allows 20%
  growth from the synthesized netlist with scan, and the routed lane grew by
  7% (1,889 to 2,019 um2), since timing was met with margin. A lane sized
  for this growth would be about 45 um wide in place of 49.7 um.
- The ``record`` check was open until a kept run wrote its figures. The
  whole run ``signoff run signoff/rrc_lane.toml --record`` on run L4 then
  gave SIGNOFF PASS, and ``runs/signoff.csv`` keeps its figures:

  .. code-block:: text

     PASS  slack        30 of 30 items passed, 121 s
     PASS  clocks       10 of 10 items passed, 238 s
     PASS  ir           2 of 2 items passed, 282 s
     PASS  gatesim      12 of 12 items passed, 302 s
     PASS  mutants      2 of 2 items passed, 434 s
     PASS  drc          3 of 3 items passed, 449 s
     N/A   record       14 figures were written to runs/signoff.csv, not compared
     SIGNOFF PASS rrc_lane: 26 passed; not applicable: frozen, macros, antenna,
     rebuilt, levels, goals, faults, record

- Antenna rules were not checked, because the kit has none. ``check_antennas``
  reported no violation and sign-off gives N/A.
- DRC ran on 36 of the die's 45 windows, and LVS traced metal to the cells'
  pins without extracting devices, as sign-off does for ASAP7.
- The timing views were read only by inspection (at SS, ``coef_data[0]``
  needs 73.1 ps of hold and -38.1 ps of setup at ``clk_lane``). Flat timing
  with the top was not run.
- The M5 estimate for the clock wires gives a longer insertion than the
  extraction (198 ps against 167 ps). The hold repair before routing
  therefore adds more delay on the input paths than the routed lane needs,
  and the finishing stage mends the few endpoints where the skew moved the
  other way.
