Runs
====

Each run names the commit it was made from. Slack is setup slack at SS
(0.63 V, 100 C) with scan flops, inferred clock gates, 5% OCV (10% on the
SRAMs) and 35 ps setup uncertainty, with ideal clocks up to placement and the
built tree after it. Hold is the worst hold slack at SS or FF from the clock
tree on. Rows marked sign-off are the figures of a ``signoff run``; the others
are the flow's own reports. Hold, overflow and DRC are not measured before the
stages that give them, so they read "not run".

===== ============================ ============= =========== ======== ======== ======== ======= ============ ===========================
run   level                        stage         WNS (ps)    TNS (ps) hold     overflow DRC     area (um2)   record
===== ============================ ============= =========== ======== ======== ======== ======= ============ ===========================
r01   ``wqu_bank``                 synthesis     \-          \-       not run  not run  not run 6,305        r01_first_synthesis.rst
r01   ``wqu_refill``               synthesis     \-          \-       not run  not run  not run 3,646        r01_first_synthesis.rst
r01   ``wqu``                      synthesis     \-          \-       not run  not run  not run 33,002       r01_first_synthesis.rst
r02   ``wqu_bank``                 placement     +7.7        0        not run  not run  not run 11,202 core  r02_partition_placement.rst
r02   ``wqu_refill``               placement     +7.6        0        not run  not run  not run 6,007 core   r02_partition_placement.rst
r03   ``wqu``                      placement     +0.7        0        not run  not run  not run 74,384 core  r03_top_placement.rst
r05   all levels                   RTL bench     \-          \-       \-       \-       \-      \-           r05_function.rst
r06   ``wqu_refill``               clock tree    +28.5       0        +10.0    not run  not run 6,007 core   r06_refill_to_gds.rst
r06   ``wqu_refill``               global route  +12.2       0        +10.1    0        not run 6,007 core   r06_refill_to_gds.rst
r06   ``wqu_refill``               sign-off      +46.3       0        +2.6     0        0       6,368 die    r06_refill_to_gds.rst
r07   ``wqu_bank``                 clock tree    +15.2       0        +9.4     not run  not run 11,202 core  r07_bank_to_gds.rst
r07   ``wqu_bank``                 global route  +13.7       0        +9.4     0        not run 11,202 core  r07_bank_to_gds.rst
r07   ``wqu_bank``                 routed        +6.9        0        \-4.3    0        0       11,202 core  r07_bank_to_gds.rst
r07   ``wqu_bank``                 sign-off      +6.9        0        \-4.3    0        0       11,664 die   r07_bank_to_gds.rst
r08   ``wqu``                      placement     +40.1       0        not run  not run  not run 74,384 core  r08_top_clock_tree.rst
r08   ``wqu``                      clock tree    \-7.3       \-19.1   +10.0    not run  not run 74,384 core  r08_top_clock_tree.rst
r09   ``wqu_bank``                 sign-off      +12.3       0        +12.2    0        0       11,664 die   r09_second_pass.rst
r09   ``wqu_refill``               sign-off      +45.6       0        +9.6     0        0       6,368 die    r09_second_pass.rst
r09   ``wqu``                      placement     \-0.7       \-0.7    not run  not run  not run 74,384 core  r09_second_pass.rst
r09   ``wqu``                      clock tree    +1.2        0        \-36.6   not run  not run 74,384 core  r09_second_pass.rst
r09   ``wqu``                      global route  \-          \-       \-       354,963  not run 74,384 core  r09_second_pass.rst
r10   ``wqu``                      placement     +7.9        0        not run  not run  not run 80,374 core  r10_top_band.rst
r10   ``wqu``                      clock tree    \-35.8      \-537.4  +7.2     not run  not run 80,374 core  r10_top_band.rst
r11   ``wqu_bank``                 routed        +12.7       0        +12.4    0        0       11,202 core  r11_rebuild_26q2.rst
r11   ``wqu_bank``                 sign-off      +12.7       0        +12.4    0        0       11,664 die   r11_rebuild_26q2.rst
r11   ``wqu_refill``               routed        +44.0       0        +12.0    0        0       6,007 core   r11_rebuild_26q2.rst
r11   ``wqu_refill``               sign-off      +50.3       0        +10.9    0        0       6,368 die    r11_rebuild_26q2.rst
r11   ``wqu``                      placement     +24.9       0        not run  not run  not run 80,374 core  r11_rebuild_26q2.rst
r11   ``wqu``                      clock tree    +3.6        0        +10.0    not run  not run 80,374 core  r11_rebuild_26q2.rst
r11   ``wqu``                      global route  \-          \-       \-169.8  351      not run 80,374 core  r11_rebuild_26q2.rst
r12   ``wqu``                      placement     +24.9       0        +20.6    not run  not run 80,374 core  r12_top_band_registers.rst
r12   ``wqu``                      clock tree    +6.8        0        +10.0    not run  not run 80,374 core  r12_top_band_registers.rst
r12   ``wqu``                      global route  +3.4        0        +3.5     218      not run 80,374 core  r12_top_band_registers.rst
r12   ``wqu``                      routed        \-73.9      \-1,412  \-1.1    0        3       80,374 core  r12_top_band_registers.rst
r12   ``wqu``                      sign-off      \-73.9      \-1,412  \-2.4    0        3       81,629 die   r12_top_band_registers.rst
r13   ``wqu``                      placement     +34.1       0        +20.8    not run  not run 80,374 core  r13_top_grid_and_slew.rst
r13   ``wqu``                      clock tree    +16.9       0        +16.0    not run  not run 80,374 core  r13_top_grid_and_slew.rst
r13   ``wqu``                      global route  \-102.0     \-1,321  \-55.3   568      not run 80,374 core  r13_top_grid_and_slew.rst
r13   ``wqu`` (second attempt)     global route  \-81.2      \-2,271  \-9.9    951      not run 80,374 core  r14_sram_clocks_and_ties.rst
r14   ``wqu_refill``               clock tree    +23.7       0        +15.0    not run  not run 6,007 core   r14_sram_clocks_and_ties.rst
r14   ``wqu_refill``               global route  +11.0       0        +15.0    0        not run 6,007 core   r14_sram_clocks_and_ties.rst
r14   ``wqu_refill``               routed        +52.2       0        +11.6    0        0       6,007 core   r14_sram_clocks_and_ties.rst
r14   ``wqu_refill``               sign-off      +49.7       0        +11.6    0        0       6,368 die    r14_sram_clocks_and_ties.rst
r14   ``wqu_bank``                 clock tree    +11.3       0        +15.0    not run  not run 11,202 core  r14_sram_clocks_and_ties.rst
r14   ``wqu_bank``                 global route  +10.0       0        +15.0    0        not run 11,202 core  r14_sram_clocks_and_ties.rst
r14   ``wqu_bank``                 routed        +15.0       0        +7.7     0        0       11,202 core  r14_sram_clocks_and_ties.rst
r14   ``wqu_bank``                 sign-off      +15.0       0        +7.7     0        0       11,664 die   r14_sram_clocks_and_ties.rst
r14   ``wqu``                      placement     \-0.4       \-1.8    +20.4    not run  not run 80,374 core  r14_sram_clocks_and_ties.rst
r14   ``wqu``                      clock tree    \-2.1       \-3.6    +10.0    not run  not run 80,374 core  r14_sram_clocks_and_ties.rst
r14   ``wqu``                      global route  +0.1        0        +1.0     531      not run 80,374 core  r14_sram_clocks_and_ties.rst
r14   ``wqu``                      routed        \-83.9      \-5,267  \-4.7    0        23      80,374 core  r14_sram_clocks_and_ties.rst
r14   ``wqu``                      sign-off      \-83.9      \-5,267  \-13.5   0        23      81,629 die   r14_sram_clocks_and_ties.rst
r15   ``wqu``                      placement     +1.0        0        +20.9    not run  not run 80,374 core  r15_south_channel_and_vt_eco.rst
r15   ``wqu``                      clock tree    +31.7       0        +10.0    not run  not run 80,374 core  r15_south_channel_and_vt_eco.rst
r15   ``wqu``                      global route  \-211.9     \-16,881 \-30.1   831      not run 80,374 core  r15_south_channel_and_vt_eco.rst
r15   ``wqu``                      route top-up  \-152.8     \-3,415  +10.0    \-       not run 80,374 core  r15_south_channel_and_vt_eco.rst
r15   ``wqu``                      route stopped \-          \-       \-       \-       179     80,374 core  r15_south_channel_and_vt_eco.rst
r15   ``wqu`` (r14 + Vt ECO)       routed        \-38.6      \-199.8   \-4.7    0        23      80,374 core  r15_south_channel_and_vt_eco.rst
r15   ``wqu`` (r14 + Vt ECO)       sign-off      \-38.6      \-199.8   \-13.5   0        38,001  81,629 die   r15_south_channel_and_vt_eco.rst
r16   ``wqu``                      global route  \-4.2       \-8      +10.0    0        not run 80,374 core  r16_global_route_capacity.rst
r16   ``wqu``                      route top-up  +5.4        0        +9.4     \-       not run 80,374 core  r16_global_route_capacity.rst
r16   ``wqu``                      routed        +2.2        0        \-4.7    0        2       80,374 core  r16_global_route_capacity.rst
r16   ``wqu``                      sign-off      +2.2        0        \-4.7    0        2       81,629 die   r16_global_route_capacity.rst
r17   ``wqu``                      placement     +0.1        0        \-33.1   not run  not run 80,374 core  r17_top_closure.rst
r17   ``wqu``                      clock tree    +30.1       0        +10.0    not run  not run 80,374 core  r17_top_closure.rst
r17   ``wqu`` (router fitted C)    global route  \-          \-       \-       191      not run 80,374 core  r17e_setup_margin.rst
r17   ``wqu``                      global route  +4.2        0        +9.9     0        not run 80,374 core  r17_top_closure.rst
r17   ``wqu``                      route top-up  +12.3       0        +10.0    \-       not run 80,374 core  r17_top_closure.rst
r17   ``wqu``                      routed        +12.2       0        +4.3     0        0       80,374 core  r17_top_closure.rst
r17   ``wqu``                      sign-off      +12.2       0        +4.6     0        0       81,629 die   r17_top_closure.rst
r18   ``wqu_bank_b0``, ``wqu_b0``  RTL bench     \-          \-       \-       \-       \-      \-           r18_b0_function.rst
r19   ``wqu_bank_b0``              sign-off      +15.5       0        +7.9       0        0       11,664 die   r19_b0_bank_eco.rst
r20   all levels, window 4         RTL bench     \-          \-       \-       \-       \-      \-           r20_window_depth.rst
r21   ``wqu``                      placement     +52.2       0        \-5.8    not run  not run 80,374 core  r21_top_rebuild.rst
r21   ``wqu``                      clock tree    +32.1       0        +10.0    not run  not run 80,374 core  r21_top_rebuild.rst
r21   ``wqu``                      global route  +3.1        0        +9.7     0        not run 80,374 core  r21_top_rebuild.rst
r21   ``wqu``                      route top-up  +21.7       0        +10.0    \-       not run 80,374 core  r21_top_rebuild.rst
r21   ``wqu``                      routed        +32.7       0        +5.4     0        1       80,374 core  r21_top_rebuild.rst
r21   ``wqu``                      sign-off      +32.7       0        +5.4     0        1       81,629 die   r21_top_rebuild.rst
r22   ``wqu_bank_b0``              sign-off      +15.7       0        +7.9     0        0       11,664 die   r22_b0_hand_patch.rst
r23   ``wqu_refill``               sign-off      +49.7       0        +11.6    0        0       6,368 die    r23_top_closure.rst
r23   ``wqu_bank``                 sign-off      +15.0       0        +7.7     0        0       11,664 die   r23_top_closure.rst
r23   ``wqu``                      placement     +52.2       0        \-5.8    not run  not run 80,374 core  r23_top_closure.rst
r23   ``wqu``                      clock tree    +31.0       0        +10.0    not run  not run 80,374 core  r23_top_closure.rst
r23   ``wqu``                      global route  +12.7       0        +10.0    0        not run 80,374 core  r23_top_closure.rst
r23   ``wqu``                      route top-up  +12.7       0        +10.0    \-       not run 80,374 core  r23_top_closure.rst
r23   ``wqu``                      routed        +13.2       0        +5.3     0        0       80,374 core  r23_top_closure.rst
r23   ``wqu``                      sign-off      +13.2       0        +5.3     0        0       81,629 die   r23_top_closure.rst
r23   ``wqu_bank_b0``              sign-off      +15.7       0        +7.9     0        0       11,664 die   r23_top_closure.rst
r23   ``wqu_b0``                   sign-off      +13.2       0        +5.3     0        0       81,629 die   r23_top_closure.rst
r24   ``wqu_refill``               sign-off      +49.7       0        +11.6    0        0       6,368 die    r24_clean_signoff.rst
r24   ``wqu_bank``                 sign-off      +15.0       0        +7.7     0        0       11,664 die   r24_clean_signoff.rst
r24   ``wqu``                      placement     +52.2       0        \-5.8    not run  not run 80,374 core  r24_clean_signoff.rst
r24   ``wqu``                      clock tree    +31.0       0        +10.0    not run  not run 80,374 core  r24_clean_signoff.rst
r24   ``wqu``                      global route  +11.0       0        +10.0    0        not run 80,374 core  r24_clean_signoff.rst
r24   ``wqu``                      route top-up  +14.5       0        +10.0    \-       not run 80,374 core  r24_clean_signoff.rst
r24   ``wqu``                      routed        +25.2       0        +5.2     0        0       80,374 core  r24_clean_signoff.rst
r24   ``wqu``                      sign-off      +25.2       0        +7.2     0        0       81,629 die   r24_clean_signoff.rst
r24   ``wqu_bank_b0``              sign-off      +15.7       0        +7.9     0        0       11,664 die   r24_clean_signoff.rst
r24   ``wqu_b0``                   sign-off      +25.2       0        +7.2     0        0       81,629 die   r24_clean_signoff.rst
r24b  ``wqu_refill`` (35 fF)       routed        +17.8       0        +12.7    0        0       6,007 core   r24_clean_signoff.rst
r24b  ``wqu_refill`` (35 fF)       timing only   +17.9       0        +12.7    \-       \-      6,368 die    r24_clean_signoff.rst
r25   ``wqu``, ``wqu_b0``          RTL bench     \-          \-       \-       \-       \-      \-           r25_rtl_repairs.rst
r26   ``wqu_refill``               placement     +13.4       0        not run  not run  not run 6,007 core   r26_partition_trials.rst
r26   ``wqu_refill``               clock tree    +45.1       0        +14.9    not run  not run 6,007 core   r26_partition_trials.rst
r26   ``wqu_refill``               global route  +15.0       0        +15.2    0        not run 6,007 core   r26_partition_trials.rst
r26   ``wqu_refill``               routed        +40.6       0        +3.5     0        0       6,007 core   r26_partition_trials.rst
r26   ``wqu_refill``               sign-off      +40.6       0        +3.5     0        0       6,368 die    r26_partition_trials.rst
r26a  ``wqu_bank`` (no loop bound) clock tree    +12.1       0        +15.0    not run  not run 11,202 core  r26_partition_trials.rst
r26a  ``wqu_bank`` (no loop bound) global route  +4.7        0        +13.0    0        not run 11,202 core  r26_partition_trials.rst
r26   ``wqu_bank``                 placement     +43.5       0        not run  not run  not run 11,202 core  r26_partition_trials.rst
r26   ``wqu_bank``                 clock tree    +22.1       0        +15.0    not run  not run 11,202 core  r26_partition_trials.rst
r26   ``wqu_bank``                 global route  +14.9       0        +15.0    0        not run 11,202 core  r26_partition_trials.rst
r26   ``wqu_bank``                 routed        +9.0        0        +13.6    0        0       11,202 core  r26_partition_trials.rst
r26   ``wqu_bank``                 sign-off      +9.0        0        +13.6    0        0       11,664 die   r26_partition_trials.rst
r26   ``wqu`` (trial)              placement     +3.9        0        \-6.6    not run  not run 80,374 core  r26_partition_trials.rst
r26   ``wqu`` (trial)              clock tree    \-12.3      \-43.1   +10.0    not run  not run 80,374 core  r26_partition_trials.rst
r26   ``wqu`` (trial)              global route  not run     \-       \-       219      not run 80,374 core  r26_partition_trials.rst
r27t  ``wqu`` (trials)             global route  \-          \-       \-       0 to 219 not run 80,374 core  r27_clean_signoff.rst
r27   ``wqu_refill``               sign-off      +40.6       0        +3.5     0        0       6,368 die    r27_clean_signoff.rst
r27   ``wqu_bank``                 sign-off      +9.0        0        +13.6    0        0       11,664 die   r27_clean_signoff.rst
r27   ``wqu_bank_b0``              sign-off      +8.9        0        +12.1    0        0       11,664 die   r27_clean_signoff.rst
r27   ``wqu``                      placement     +103.7      0        \-6.6    not run  not run 80,374 core  r27_clean_signoff.rst
r27   ``wqu``                      clock tree    +23.7       0        +10.0    not run  not run 80,374 core  r27_clean_signoff.rst
r27   ``wqu``                      global route  \-24.5      \-       +9.8     0        not run 80,374 core  r27_clean_signoff.rst
r27   ``wqu``                      route top-up  +30.6       0        +10.0    \-       not run 80,374 core  r27_clean_signoff.rst
r27   ``wqu``                      routed ECO    +16.9       0        +5.1     \-       114     80,374 core  r27_clean_signoff.rst
r28   ``wqu_refill``               sign-off      +40.6       0        +3.5     0        0       6,368 die    r28_clean_signoff.rst
r28   ``wqu_bank``                 sign-off      +9.0        0        +13.6    0        0       11,664 die   r28_clean_signoff.rst
r28   ``wqu_bank_b0``              sign-off      +8.9        0        +12.1    0        0       11,664 die   r28_clean_signoff.rst
r28   ``wqu``                      placement     +103.7      0        \-6.6    not run  not run 80,374 core  r28_clean_signoff.rst
r28   ``wqu``                      clock tree    +24.9       0        +10.0    not run  not run 80,374 core  r28_clean_signoff.rst
r28   ``wqu``                      global route  \-16.5      \-       +10.0    0        not run 80,374 core  r28_clean_signoff.rst
r28   ``wqu``                      route top-up  +21.5       0        +10.0    \-       not run 80,374 core  r28_clean_signoff.rst
r28   ``wqu``                      routed (12)   \-          \-       \-       \-       78      80,374 core  r28_clean_signoff.rst
r28   ``wqu``                      routed        \-21.0      \-       \-2.6    \-       7       80,374 core  r28_clean_signoff.rst
r28   ``wqu``                      routed ECO    +0.3        \-       +5.1     \-       6       80,374 core  r28_clean_signoff.rst
r28   ``wqu_refill``               sign-off      +40.6       0        +3.5     0        0       6,368 die    r28_clean_signoff.rst
r28   ``wqu``                      ECO, final    \-1,677.1   \-8892.5 +4.9     \-       0       80,374 core  r28_clean_signoff.rst
r28   ``wqu``                      routed ECO 3  +0.3        \-       +5.1     \-       6       80,374 core  r28_clean_signoff.rst
r29   ``wqu_refill``               sign-off      +40.6       0        +3.5     0        0       6,368 die    r29_make_signoff.rst
r29   ``wqu_bank``                 sign-off      +9.0        0        +13.6    0        0       11,664 die   r29_make_signoff.rst
r29   ``wqu_bank_b0``              sign-off      +8.9        0        +12.1    0        0       11,664 die   r29_make_signoff.rst
r29   ``wqu``                      placement     +103.7      0        \-6.6    not run  not run 80,374 core  r29_make_signoff.rst
r29   ``wqu``                      clock tree    +24.9       0        +10.0    not run  not run 80,374 core  r29_make_signoff.rst
r29   ``wqu``                      global route  \-16.5      \-       +10.0    0        not run 80,374 core  r29_make_signoff.rst
r29   ``wqu``                      route top-up  +21.5       0        +10.0    \-       not run 80,374 core  r29_make_signoff.rst
r29   ``wqu``                      routed        \-          \-       \-       \-       7       80,374 core  r29_make_signoff.rst
r30   ``wqu``                      global route  \-16.5      \-       +10.0    0        not run 80,374 core  r30_strip_closure.rst
r30   ``wqu`` (M7 strip closure)   global route  \-18.5      \-       +9.3     0        not run 80,374 core  r30_strip_closure.rst
===== ============================ ============= =========== ======== ======== ======== ======= ============ ===========================

Run r30 is a fresh clone of commit 07c45c0 on a slower machine, its steps
started by hand (record). Its top rows are func mode: the global route of
07c45c0, and the global route stage run again at commit bc305b3, which
closes M7 over the partitions' closed edge strips in every global route of
the top. No detailed route or sign-off run was made in it.

Run r29 is ``make signoff`` with no variable in a fresh clone of commit
ae17b68 with an empty build folder (record). Its rows equal run r28's; its
top rows are func mode, and the routed row is the router's markers after
its end pass (34). The session's stop ended it in the top's routed ECO
stage.

Run r28 is the clean ``make signoff RUN=r28`` in a fresh clone with an
empty build folder, with band repeaters on the refill's fill inputs (commits
f794b66 to fdcd196, record). Its partitions' rows equal run r27's. Its top
rows are func mode. The routed (12) row is the router's markers after its
pass 12, when the kernel ended the router for memory in pass 13; the routed
row is the same route run again alone to its end pass (34), with the slacks
that the ECO stage read on its extracted parasitics before its Vt swap. The routed ECO
row's slacks are the stage's own after its repair, on the extracted route
with wire loads on the changed nets, and its DRC column is the markers of the
stage's route, before its mend rounds; the stage was stopped in its first
mend round. The second ``wqu_refill`` sign-off row is the refill's own
testbench as its main bench, on the same layout. The ECO, final row is the
ECO stage run again with M7 closed to the global router over the partitions'
closed edge strips, and the final stage's report on its extracted layout:
the detours of the stage's own nets broke setup and slew there.
The routed ECO 3 row is the stage as the top's own ECO script now runs it,
with the stage's own slacks and its route's markers; its first mend round
left 11 and the second was stopped.

Run r27 is the clean ``make signoff RUN=r27`` in a fresh clone of commit
ac497c0 with an empty build folder; its partitions were built by the same
make targets from commit 0a1e889, whose partition inputs are the same. The
partitions' rows equal run r26's. Its top rows are func mode (scan_en and
test_mode held at 0); the routed ECO row's DRC column is the router's
markers when the build was stopped in the stage's second mend round. Run r27t is the top's global route trials on run
r26's placement, from 219 overflows to none (record).

Run r24 is the clean ``make signoff RUN=r24`` from a fresh clone of commit
b4bf108 with an empty build folder (5 h 38 min). Its top rows are func
mode; both tops' sign-off runs fail ``electrical`` alone, on the refill's
output ``fill_wr_data[44]`` (record). Run r24b is the refill alone, built
again in a scratch clone of commit 42be374 with the 35 fF budget on its
channel outputs; its sign-off row is ``signoff run --only`` with the timing
checks (sdc, slack, electrical, constrained, exceptions, clocks, corners,
parasitics), which passed.

Run r23 builds every level again on a machine whose build folder started
empty (commits a152535 to af904c1): the partitions' sign-off rows equal run
r14's. Its top rows are func mode; the routed row is the final report after
the ECO stage, whose route and the detailed route before it ended with no
violation.

Run r21's rows are func mode (scan_en and test_mode held as sign-off holds
them); its routed and sign-off hold rows include no flow margin, and its
routed DRC is the marker that the ECO stage's route and two mend rounds left.

Run r17's routed row is the final report after the ECO stage, which found
setup met on the extracted route (+12.2 ps) and swapped no cell, and repaired
hold from -4.6 ps on 83 buffers; its DRC is the count after the ECO stage's
route (the detailed route itself ended with 2). From run r17 the flow's
estimates after global route use the band's fitted capacitance (r17e). The
row "router fitted C" is the first global route of a first attempt that also
gave the router those figures.

Run r16's stages up to the tree are run r15's. Its routed row is the ECO
stage's (Vt swaps, no cell moved) on the extracted route, and its DRC the
router's count at its pass 34; the route before the swaps read -65.5 ps.

Run r15's global route and route top-up rows are led by the flow's paths
from ``scan_en`` and ``test_mode``, which both sign-off modes hold constant;
with them held as in func mode, setup was -30.4 ps and +30.4 ps there (the
run's record gives every stage in both modes). Its detailed route was
stopped in pass 16 of 64 with 179 violations, not converging; the row's DRC
is the router's count then. The rows "r14 + Vt ECO" are run r14's routed top
after this run's ECO stage (347 cells to SLVT, no cell moved); its routed
row's DRC is the router's report of run r14, and its sign-off row's the
markers that sign-off found once the stage's extraction had dropped the
router's patches. That layout was not kept.

The top's synthesis area includes the five partitions as macros. The top's
setup miss after the tree in run r10 lies on the flow's own paths from
``test_mode``, which both sign-off modes hold constant.

The top's global route in run r11 was stopped in its hold repair; its hold
figure is the diagnostic copy's, on the global route's parasitics before
repair.

From run r14 the top's stage reports also give the slack with ``scan_en`` and
``test_mode`` held as sign-off holds them: func mode +95.7 ps placed, +67.2 ps
after the tree and +0.1 ps at global route (run r14). The top's sign-off row
of run r14 is SIGNOFF FAIL (macros, routing, drc, lvs; ir, slack, clocks and
electrical open).
