==============================
Gahnite-RRC run table
==============================

Each row is one flow run that decided something. Slack figures are at the
slow corner (SS, 0.63 V, 100 C) with 5% OCV derates and the specification's
uncertainty. Before the clock tree they use ideal clocks and placement
parasitics, and hold is left out. Hold is the worst at the fast corner (FF),
estimated at the clock tree stage and extracted after routing. The top's
hold of run T7 is from before its hold repair. The top's final figures of
runs T9 and T10 are from flat timing of the routed top with the routed lanes (setup
at SS, hold at FF, func mode). Run T11's final
figures are from its sign-off run, in func mode, and those of runs T12 to
T14, T14b, T16, T16b, T17, T18, T19, T22, T23, T24, T25 and T26 from their sign-off runs, with the worst hold of both
modes at every corner. The route figures of runs T15, T16, T18, T19, T23, T24, T25 and T26 are setup on the extracted wires
before the skew schedule's ECO, as for the earlier route rows. Runs T5 and T6, clock tree
trials on the lane's placed abstract, are described in their record and
left out of the table, as are runs T20 and T21, trials of the top's ECO
stage without a whole sign-off. Run T22 is the ECO stage of commit 189fdaf on
run T19's finishing database, so its earlier stages are run T19's. Run T23, the first layout of the repaired gearbox, failed the top's sign-off on the static drop, the die area and the record; its final row is from that sign-off run. Run T24 lays out the same RTL in the frozen outline with the lanes' own M6 straps; its top failed sign-off on electrical and the record. Run T25 lays out the RTL with the two-part gearbox in that outline and grid; its top passed sign-off. Run T26 lays out the RTL with the parser's same-pair routing in the same outline and grid; both levels passed sign-off and the project's scripts in one make signoff run. Overflow is the global router's count, and DRC the
detailed router's. Area is the standard-cell area that OpenROAD reports. The
last column names the record of the run by its title.

.. table:: Runs

   ===== ============ ============ ========= =========== ======= ========== ===== ========== ============================
   Run   Level        Stage        WNS (ps)  TNS (ps)    Hold    Overflow   DRC   Area (um2) Record
   ===== ============ ============ ========= =========== ======= ========== ===== ========== ============================
   L1    rrc_lane     placement    +177.0    0           .       .          .     1,882      Run L1
   L2    rrc_lane     clock tree   +140.4    0           +6.3    .          .     2,010      Runs L2 to L4
   L3    rrc_lane     route        +150.2    0           +6.3    0          0     1,989      Runs L2 to L4
   L4    rrc_lane     final        +153.5    0           +6.3    0          0     2,019      Runs L2 to L4
   L5    rrc_lane     final        +145.8    0           +5.7    0          0     2,022      Run L5
   T1    gahnite_rrc  placement    -599.0    -101,564    .       .          .     .          Runs T1 to T4
   T2    gahnite_rrc  placement    -314.2    -314.2      .       .          .     .          Runs T1 to T4
   T3    gahnite_rrc  placement    +65.1     0           .       .          .     .          Runs T1 to T4
   T4    gahnite_rrc  placement    -14.0     -14.0       .       .          .     49,917     Runs T1 to T4
   T7    gahnite_rrc  global route +9.2      0           -64.9   0          .     .          Runs T5 to T7
   T8    gahnite_rrc  placement    +36.2     0           .       .          .     .          Runs T1 to T4
   T9    gahnite_rrc  placement    +41.3     0           .       .          .     .          Run T9
   T9    gahnite_rrc  clock tree   +19.9     0           .       .          .     .          Run T9
   T9    gahnite_rrc  global route -23.6     -828.4      .       0          .     .          Run T9
   T9    gahnite_rrc  route        -52.1     -2,615.8    .       0          0     .          Run T9
   T9    gahnite_rrc  final        -112.8    see record  -24.9   0          0     3,390      Run T9
   T10   gahnite_rrc  placement    +22.0     0           .       .          .     46,718     Run T10
   T10   gahnite_rrc  clock tree   +17.4     0           .       .          .     46,860     Run T10
   T10   gahnite_rrc  global route -0.2      -0.2        .       0          .     46,877     Run T10
   T10   gahnite_rrc  route        +5.3      0           .       0          0     .          Run T10
   T10   gahnite_rrc  final        -1.9      -1.9        -9.0    0          0     47,076     Run T10
   T11   gahnite_rrc  final        -1.4      -1.4        -6.2    0          0     47,071     Run T11
   T12   gahnite_rrc  clock tree   +18.6     0           .       .          .     46,860     Run T12
   T12   gahnite_rrc  global route +4.6      0           .       0          .     46,943     Run T12
   T12   gahnite_rrc  route        +7.2      0           .       0          0     .          Run T12
   T12   gahnite_rrc  final        +0.8      0           -4.3    0          0     47,148     Run T12
   T13   gahnite_rrc  final        -0.1      -0.1        +10.3   0          0     47,148     Run T13
   T14   gahnite_rrc  clock tree   +19.7     0           .       .          .     46,871     Run T14
   T14   gahnite_rrc  global route +5.0      0           .       0          .     46,953     Run T14
   T14   gahnite_rrc  route        +5.9      0           .       0          0     .          Run T14
   T14   gahnite_rrc  final        +23.1     0           +10.1   0          0     47,151     Run T14
   T15   gahnite_rrc  global route -59.3     -719.5      .       0          .     46,952     Run T15
   T15   gahnite_rrc  route        -32.7     .           .       0          0     .          Run T15
   T14b  gahnite_rrc  final        +23.1     0           +7.7    0          0     47,151     Run T14b
   T16   gahnite_rrc  global route -18.2     -20.0       .       0          .     46,953     Run T16
   T16   gahnite_rrc  route        +21.0     .           .       0          0     .          Run T16
   T16   gahnite_rrc  final        +22.9     0           +5.5    0          0     47,155     Run T16
   T16b  gahnite_rrc  final        +22.7     0           -0.3    0          0     47,156     Run T16b
   T17   gahnite_rrc  final        +23.1     0           +17.2   0          0     47,160     Run T17
   T18   gahnite_rrc  global route -28.9     -41.5       .       0          .     46,954     Run T18
   T18   gahnite_rrc  route        +25.1     .           .       0          0     .          Run T18
   T18   gahnite_rrc  final        +22.3     0           +12.0   0          0     47,161     Run T18
   T19   gahnite_rrc  global route +4.3      0           .       0          .     46,947     Run T19
   T19   gahnite_rrc  route        +8.8      .           .       0          0     .          Run T19
   T19   gahnite_rrc  final        +12.1     0           +8.4    0          0     47,174     Run T19
   T22   gahnite_rrc  final        +12.1     0           +7.9    0          0     47,176     Run T22
   T23   gahnite_rrc  placement    +23.1     0           .       .          .     47,098     Run T23
   T23   gahnite_rrc  clock tree   +16.9     0           .       .          .     47,269     Run T23
   T23   gahnite_rrc  global route -42.4     -118.4      .       0          .     47,375     Run T23
   T23   gahnite_rrc  route        -10.5     .           .       0          0     .          Run T23
   T23   gahnite_rrc  finishing    .         .           +2.8    .          0     47,563     Run T23
   T23   gahnite_rrc  final        +0.5      0           +0.3    0          0     47,575     Run T23
   T24   gahnite_rrc  placement    +23.6     0           .       .          .     47,099     Run T24
   T24   gahnite_rrc  clock tree   +11.7     0           .       .          .     47,263     Run T24
   T24   gahnite_rrc  global route -48.3     -213.6      .       0          .     47,374     Run T24
   T24   gahnite_rrc  route        -33.3     .           .       0          0     .          Run T24
   T24   gahnite_rrc  finishing    .         .           -4.8    .          0     47,576     Run T24
   T24   gahnite_rrc  final        +12.3     0           +7.4    0          0     47,587     Run T24
   T25   gahnite_rrc  placement    +14.8     0           .       .          .     47,148     Run T25
   T25   gahnite_rrc  clock tree   +6.0      0           .       .          .     47,316     Run T25
   T25   gahnite_rrc  global route -8.4      -8.4        .       0          .     47,415     Run T25
   T25   gahnite_rrc  route        -15.3     .           .       0          0     .          Run T25
   T25   gahnite_rrc  finishing    .         .           +12.1   .          0     47,575     Run T25
   T25   gahnite_rrc  final        +8.4      0           +12.0   0          0     47,580     Run T25
   T26   gahnite_rrc  placement    -7.6      -7.6        .       .          .     47,157     Run T26
   T26   gahnite_rrc  clock tree   -14.2     -14.2       .       .          .     47,323     Run T26
   T26   gahnite_rrc  global route -6.1      -6.1        .       0          .     47,424     Run T26
   T26   gahnite_rrc  route        -1.0      .           .       0          0     .          Run T26
   T26   gahnite_rrc  finishing    .         .           -24.0   .          0     47,593     Run T26
   T26   gahnite_rrc  final        +12.9     0           +4.9    0          0     47,604     Run T26
   ===== ============ ============ ========= =========== ======= ========== ===== ========== ============================
