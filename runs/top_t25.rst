==================================================================
Run T25: the top of the two-part gearbox
==================================================================

Run T25 lays out the RTL in which the next dwell's beats enter the
gearbox behind the active dwell's (commits cb322a6 and 5f2a26c), in the
frozen outline and power grid of run T24. The lane is that of run L5,
taken over through its content stamps. One flow change goes into it: a
listed scan flop goes to the largest drive as well as one threshold
voltage faster in the ECO stage (commit bd233ae), for the net that failed
run T24's sign-off.

The top's synthesis gives 3,086.0 um2 of standard cells against run T24's
3,093.6 um2. Two earlier starts of this run were stopped at placement and
route. The first form of the two-part gearbox missed by 121.3 ps at
placement (``u_phase_acc.shift_q[0]`` to ``u_gearbox.read_pointer_q[0]``:
the carry selected a level, the head's symbols were added and the room
compared, and a head drop formed the read pointer from the write by an add
and a decode). With the fits formed from registers against constants and
the pointers ahead of the write, placement gives +14.8 ps, and the paths
through the gearbox keep more than 23 ps. The second start was stopped
when the room check found the rooms counted before a head drop's discard
during the intake.

1. Stages
=========

The run is ``make top THREADS=14`` in the main checkout on the RTL of
commit 5f2a26c, with the flow of commit bd233ae. Floorplan to final files
took 2 hours 23 minutes, one stage at a time.

.. list-table:: Stage results of run T25 (SS, worst setup and FF hold)
   :header-rows: 1
   :widths: 28 18 18 36

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Note
   * - placement
     - +14.8
     - .
     - area 47,148 um2
   * - clock tree
     - +6.0
     - -148.7
     - before hold repair; area 47,316 um2
   * - global route, one round of repair
     - -8.4
     - .
     - TNS -8.4 ps; no overflow; area 47,415 um2
   * - detailed route
     - -15.3
     - .
     - extracted, before the schedule ECO; 7 passes (13,590, 2,462,
       1,795, 48, 3, 3, 0 violations), 34 minutes, peak 23.3 GB
   * - schedule ECO
     - +14.2
     - .
     - on placement estimates after the ECO, not a routed figure
   * - shift-mode hold
     - .
     - -71.3 at FF
     - before repair; +6.0 ps estimated after it
   * - finishing
     - .
     - +12.1
     - the stage's own summary line at FF; 1,671 cells new or resized
       and 3,110 nets routed again; clean after 7 passes (4,910, 607,
       427, 9, 3, 3, 0); area 47,575 um2

2. ECO stage
============

The ECO checks listed:

.. code-block:: text

   ECO check func SS: 3 hold, 17 setup, 6 electrical, 0 clock pins, 22 branch drivers
   ECO check func TT: 0 hold, 0 setup, 2 electrical, 16 clock pins, 0 branch drivers
   ECO check func FF: 0 hold, 0 setup, 1 electrical, 0 clock pins, 0 branch drivers
   ECO check shift SS: 16 hold, 0 setup, 6 electrical, 0 clock pins, 0 branch drivers
   ECO check shift TT: 16 hold, 0 setup, 2 electrical, 16 clock pins, 0 branch drivers
   ECO check shift FF: 16 hold, 0 setup, 1 electrical, 0 clock pins, 0 branch drivers

The ECO stage worked on 17 setup endpoints, 16 hold endpoints, 6
electrical pins and 16 clock pins: 39 cells on the missing setup paths
swapped to SLVT, four nets given a repeater, two clock leaf nets split
with three buffers, 26 drivers sized and 77 hold buffers on 16 endpoints.
No hold endpoint was added or raised by the clock edits. 149 cells were
new or resized, and 223 nets and 1,932 lane-pin nets were routed again,
clean after 5 passes (4,773, 414, 208, 15, 0), 23 minutes. The hold
trim found no endpoint under 0.1 ps and swapped nothing. Its checks read
setup +8.4 ps at SS and hold +12.0 ps at FF in both modes.

.. image:: top_t25_layout.png
   :alt: Routed top of run T25

3. Sign-off
===========

The final files were checked with ``make -k -j2 THREADS=7 top-signoff
top-checks top-skew-schedule flat-checks idle-ratio-simulate`` in the main
checkout at commit 5f2a26c. The make ran the hold trim and wrote the
final files once more, because the lane's content stamps had been written
anew (why was not traced). The trim again swapped nothing, and its checks
read the same setup and hold as before. The
lane gave SIGNOFF PASS, 28 passed, with run L5's figures. The top:

.. code-block:: text

   SIGNOFF FAIL gahnite_rrc (not signed off): 30 passed; failed: record;
                not applicable: frozen, antenna, rebuilt
   FAIL  record  16 of 20 items passed
         fail cell_area_um2: 3933.1, recorded as 3514.1 (within 70.3)
         fail synth_cells: 24904, recorded as 21240 (within 425)
         fail timed_endpoints: 23184, recorded as 22048 (within 441)
         fail wire_length_um: 4.0516e+05, recorded as 3.9447e+05 (within 7.89e+03)

The record failed because its figures were those of run T18, on the RTL
before both gearbox changes. ``signoff run signoff/gahnite_rrc.toml
--record --out build/signoff_top_record`` then ran every check again and
wrote run T25's figures to ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS gahnite_rrc: 30 passed; not applicable: frozen, antenna, rebuilt, record

A whole run after it (``signoff run signoff/gahnite_rrc.toml --out
build/signoff_top_confirm``, commit 7e48476) gave:

.. code-block:: text

   SIGNOFF PASS gahnite_rrc: 31 passed; not applicable: frozen, antenna, rebuilt

.. list-table:: Sign-off figures of the top, runs T24 and T25
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run T24
     - Run T25
   * - setup at SS
     - +12.3 ps
     - +8.4 ps
   * - hold, SS / FF
     - +37.6 / +7.4 ps
     - +30.4 / +12.0 ps
   * - worst slew at SS (limit 320 ps)
     - 350.8 ps, fail
     - 305.3 ps
   * - port skew of ``clk_core`` at SS (limit 50 ps)
     - 47.2 ps
     - 41.4 ps
   * - clock-pin slew at TT (limit 60 ps)
     - 58.9 ps
     - 54.3 ps
   * - static drop, VDD / VSS
     - 1.37 / 1.30%
     - 1.37 / 1.30%
   * - power (workload, TT)
     - 185.5 mW
     - 185.3 mW
   * - standard-cell area (sign-off)
     - 3,940.4 um2
     - 3,933.1 um2

The project's scripts on the final layout:

.. list-table:: Project checks of run T25
   :header-rows: 1
   :widths: 34 66

   * - Check
     - Result
   * - scan shift
     - pass, 20 chains, 20,649 flops, 2,316 cycles
   * - four-state, root gates (netlist)
     - pass
   * - hold buffers, SLVT cells
     - pass, 4.23% of area (limit 10%), 1.38% of cells (limit 35%)
   * - insertion delay, skew
     - pass, 568.8 ps at ``stat_bad_pkt`` (limit 600 ps); ``clk_core``
       61.0 ps, ``clk_sym`` 2.7 ps
   * - utilization, channels
     - pass, 51.7%, widest 10.824 um
   * - flat timing of both levels
     - pass, setup +8.4 ps at SS, hold +9.0 ps in func mode and +2.7 ps
       in shift mode at FF (``u_dwell_seq.time_q[30]/D``), no limit
       violation
   * - lane views against flat timing
     - pass, 3,152 lane pins at each mode and corner
   * - idle ratio
     - pass, 7.16% (7.98 over 111.31 mW)
   * - skew schedule table
     - fail on ``u_coef_bank_4`` at -71.2 ps against -100 ps, 13.8 ps
       outside 15 ps (``runs/top_t25_skew_schedule.txt``); every other
       group passes

4. Not done
===========

- The skew schedule's miss on ``u_coef_bank_4`` is the same as in run
  T24 (-71.5 ps), and its cause is not traced. The schedule ECO read the
  bank 12.8 ps early on placement estimates, so it changed nothing there.
- Margins: setup +8.4 ps at SS, hold +12.0 ps at FF, and +2.7 ps in flat
  timing's shift mode at FF. Detailed route read -15.3 ps before the ECO
  stage, which swapped 39 cells to SLVT.
- ``make handoff`` was not run on this layout, and the integration notes
  still describe run T18.
- The run used 14 threads; the two stopped starts are not in the run
  table.
