====
Runs
====

Every run that decided something has a record beside this file. Setup
figures are at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 3%
uncertainty; at placement they use placement parasitics and ideal clocks.
Hold is at the fast corner once a clock tree exists. Overflow is global-route
overflow in tracks, DRC is the router's marker count, and area is
standard-cell area in um2 (taps included, fill excluded). A dash marks a
figure that the stage does not produce.

The table below lists the runs in order.

====  ============  ==============  =======  ========  ===========  ========  ====  ====  ========  =========================
Run   Level         Stage           Period   WNS       TNS          Hold      Ovf   DRC   Area      Record
====  ============  ==============  =======  ========  ===========  ========  ====  ====  ========  =========================
R01   wbu_slice     synthesis       909 ps   -         -            -         -     -     -         r01-first-synthesis.rst
R02   wbu_slice     placement       952 ps   -52 ps    -170 ps      -         0     -     7,905     r02-first-placement.rst
R02   swamphen_wbu  placement       952 ps   -644 ps   -42,240 ps   -         0     -     -         r02-first-placement.rst
R03   both          mutants         -        -         -            -         -     -     -         r03-mutants-yosys-read.rst
R04   wbu_slice     placement       952 ps   -21 ps    -53 ps       -         -     -     7,972     r04-second-placement.rst
R04   swamphen_wbu  placement       952 ps   -84 ps    -28,944 ps   -         -     -     -         r04-second-placement.rst
R05   swamphen_wbu  RTL bench       -        -         -            -         -     -     -         r05-unaligned-streams.rst
R06   wbu_slice     routed, GDS     909 ps   +17.7 ps  0            +10.1 ps  0     0     -         r06-slice-routing.rst
R06   wbu_slice     routed, GDS     952 ps   +43.7 ps  0            +10.1 ps  0     0     -         r06-slice-routing.rst
R07   both          mutants, gates  -        -         -            -         -     -     -         r07-survivors-and-gate-runs.rst
R08   both          CI trial        -        -         -            -         -     -     -         r08-ci-rehearsal.rst
R09   wbu_slice     routed, GDS     909 ps   +5.3 ps   0            +10.0 ps  0     0     8,633     r09-slice-supply.rst
R09   wbu_slice     routed, GDS     952 ps   +29.4 ps  0            +10.0 ps  0     0     8,633     r09-slice-supply.rst
R10   swamphen_wbu  placement       952 ps   +74.7 ps  0            -         -     -     -         r10-top-routing.rst
R10   swamphen_wbu  routed, GDS     909 ps   -10.3 ps  -70.7 ps     +10.1 ps  0     0     6,777     r10-top-routing.rst
R10   swamphen_wbu  routed, GDS     952 ps   +14.6 ps  0            +10.1 ps  0     0     6,777     r10-top-routing.rst
R11   swamphen_wbu  RTL bench       -        -         -            -         -     -     -         r11-four-miss-buffers.rst
R12   both          bench, mutants  -        -         -            -         -     -     -         r12-inbound-fill-and-survivors.rst
R13   both          own checks      952 ps   +23.6 ps  0            +10.0 ps  -     -     -         r13-own-checks.rst
R14   both          CI trial        -        -         -            -         -     -     -         r14-ci-lanes.rst
R15   wbu_slice     sign-off        952 ps   +33.2 ps  0            +9.9 ps   -     -     -         r15-whole-signoff-runs.rst
R15   swamphen_wbu  sign-off, part  952 ps   -         -            -         -     -     -         r15-whole-signoff-runs.rst
R16   both          bench, mutants  -        -         -            -         -     -     -         r16-top-survivors.rst
R17   wbu_slice     placement       952 ps   -17.3 ps  -17.3 ps     -         -     -     7,970     r17-ingress-and-outline.rst
R17   wbu_slice     routed, GDS     909 ps   +7.8 ps   0            +10.2 ps  0     0     8,628     r17-ingress-and-outline.rst
R17   wbu_slice     routed, GDS     952 ps   +28.0 ps  0            +10.2 ps  0     0     8,628     r17-ingress-and-outline.rst
R17   swamphen_wbu  placement       952 ps   +70.2 ps  0            -         -     -     -         r17-ingress-and-outline.rst
R17   swamphen_wbu  routed, GDS     909 ps   +29.8 ps  0            +9.4 ps   1     0     -         r17-ingress-and-outline.rst
R17   swamphen_wbu  routed, GDS     952 ps   +52.1 ps  0            +9.4 ps   1     0     -         r17-ingress-and-outline.rst
R18   swamphen_wbu  ECO, GDS        909 ps   +15.0 ps  0            +10.1 ps  0     0     -         r18-top-eco.rst
R18   swamphen_wbu  ECO, GDS        952 ps   +39.5 ps  0            +10.1 ps  0     0     -         r18-top-eco.rst
R19   wbu_slice     placement       952 ps   -16.5 ps  -16.5 ps     -         -     -     -         r19-strap-inset-and-whole-runs.rst
R19   wbu_slice     routed, GDS     909 ps   +17.5 ps  0            +10.6 ps  0     0     8,651     r19-strap-inset-and-whole-runs.rst
R19   wbu_slice     routed, GDS     952 ps   +37.7 ps  0            +10.6 ps  0     0     8,651     r19-strap-inset-and-whole-runs.rst
R19   swamphen_wbu  placement       952 ps   +36.8 ps  0            -         -     -     -         r19-strap-inset-and-whole-runs.rst
R19   swamphen_wbu  routed, GDS     909 ps   +22.5 ps  0            +4.6 ps   0     0     -         r19-strap-inset-and-whole-runs.rst
R19   swamphen_wbu  routed, GDS     952 ps   +44.9 ps  0            +4.6 ps   0     0     -         r19-strap-inset-and-whole-runs.rst
R19   wbu_slice     sign-off        952 ps   +42.9 ps  0            +10.5 ps  -     -     -         r19-strap-inset-and-whole-runs.rst
R19   wbu_slice     sign-off slack  909 ps   +22.7 ps  0            +10.5 ps  -     -     -         r19-strap-inset-and-whole-runs.rst
R19   swamphen_wbu  sign-off        952 ps   +48.0 ps  0            +4.3 ps   -     -     -         r19-strap-inset-and-whole-runs.rst
R19   swamphen_wbu  sign-off slack  909 ps   +25.6 ps  0            +4.3 ps   -     -     -         r19-strap-inset-and-whole-runs.rst
R20   both          bench, mutants  -        -         -            -         -     -     -         r20-new-survivors.rst
R21   both          make signoff    952 ps   -         -            -         -     -     -         r21-clean-signoff-and-eco-revision.rst
R21   wbu_slice     sign-off        952 ps   +42.9 ps  0            +10.5 ps  -     -     -         r21-clean-signoff-and-eco-revision.rst
R21   swamphen_wbu  sign-off        952 ps   +48.0 ps  0            +4.3 ps   -     -     -         r21-clean-signoff-and-eco-revision.rst
R21   wbu_slice     sign-off, ECO   909 ps   +21.4 ps  0            +10.5 ps  -     -     -         r21-clean-signoff-and-eco-revision.rst
R21   swamphen_wbu  sign-off, ECO   909 ps   +24.3 ps  0            +4.3 ps   -     -     -         r21-clean-signoff-and-eco-revision.rst
R21   both          CI trial        -        -         -            -         -     -     -         r21-clean-signoff-and-eco-revision.rst
R22   wbu_slice     ECO, GDS        909 ps   +17.5 ps  0            +10.6 ps  0     0     8,651     r22-release-candidate.rst
R22   swamphen_wbu  ECO, GDS        909 ps   +22.5 ps  0            +4.6 ps   0     0     -         r22-release-candidate.rst
R22   both          make signoff    952 ps   -         -            -         -     -     -         r22-release-candidate.rst
R22   wbu_slice     sign-off        952 ps   +42.9 ps  0            +10.5 ps  -     -     -         r22-release-candidate.rst
R22   swamphen_wbu  sign-off        952 ps   +48.0 ps  0            +4.3 ps   -     -     -         r22-release-candidate.rst
R22   wbu_slice     sign-off, ECO   909 ps   +21.4 ps  0            +10.5 ps  -     -     -         r22-release-candidate.rst
R22   swamphen_wbu  sign-off, ECO   909 ps   +24.3 ps  0            +4.3 ps   -     -     -         r22-release-candidate.rst
R23   swamphen_wbu  RTL bench       -        -         -            -         -     -     -         r23-detached-line-review.rst
R23   swamphen_wbu  placement       952 ps   +49.2 ps  0            -         -     -     -         r23-detached-line-review.rst
R23   swamphen_wbu  routed, GDS     909 ps   +13.4 ps  0            +9.9 ps   0     0     6,667     r23-detached-line-review.rst
R23   swamphen_wbu  routed, GDS     952 ps   +35.8 ps  0            +9.9 ps   0     0     6,667     r23-detached-line-review.rst
R23   swamphen_wbu  sign-off        952 ps   +32.4 ps  0            +10.1 ps  -     -     -         r23-detached-line-review.rst
R23   swamphen_wbu  sign-off slack  909 ps   +8.8 ps   0            +10.1 ps  -     -     -         r23-detached-line-review.rst
R23   both          CI trial        -        -         -            -         -     -     -         r23-detached-line-review.rst
R24   both          make signoff    952 ps   -         -            -         -     -     -         r24-release-1.0.rst
R24   wbu_slice     sign-off        952 ps   +42.9 ps  0            +10.5 ps  -     -     -         r24-release-1.0.rst
R24   swamphen_wbu  sign-off        952 ps   +32.4 ps  0            +10.1 ps  -     -     -         r24-release-1.0.rst
R24   wbu_slice     sign-off, ECO   909 ps   +21.4 ps  0            +10.5 ps  -     -     -         r24-release-1.0.rst
R24   swamphen_wbu  sign-off, ECO   909 ps   +8.8 ps   0            +10.1 ps  -     -     -         r24-release-1.0.rst
R25   both          make signoff    952 ps   -         -            -         -     -     -         r25-release-1.0.rst
R25   wbu_slice     sign-off        952 ps   +42.9 ps  0            +10.5 ps  -     -     -         r25-release-1.0.rst
R25   wbu_slice     sign-off, ECO   909 ps   +21.4 ps  0            +10.5 ps  -     -     -         r25-release-1.0.rst
R26   both          make signoff    952 ps   -         -            -         -     -     -         r26-release-1.0.rst
R26   wbu_slice     ECO, GDS        909 ps   +17.5 ps  0            +10.6 ps  0     0     8,651     r26-release-1.0.rst
R26   swamphen_wbu  ECO, GDS        909 ps   +13.4 ps  0            +9.9 ps   0     0     6,667     r26-release-1.0.rst
R26   wbu_slice     sign-off        952 ps   +42.9 ps  0            +10.5 ps  -     -     -         r26-release-1.0.rst
R26   swamphen_wbu  sign-off        952 ps   +32.4 ps  0            +10.1 ps  -     -     -         r26-release-1.0.rst
R26   wbu_slice     sign-off, ECO   909 ps   +21.4 ps  0            +10.5 ps  -     -     -         r26-release-1.0.rst
R26   swamphen_wbu  sign-off, ECO   909 ps   +8.8 ps   0            +10.1 ps  -     -     -         r26-release-1.0.rst
R27   both          RTL bench       -        -         -            -         -     -     -         r27-return-and-reset-repairs.rst
R27   wbu_slice     routed, GDS     909 ps   +32.2 ps  0            +9.7 ps   0     0     8,858     r27-return-and-reset-repairs.rst
R27   wbu_slice     routed, GDS     952 ps   +52.4 ps  0            +9.7 ps   0     0     8,858     r27-return-and-reset-repairs.rst
R28   swamphen_wbu  detail route    909 ps   +4.4 ps   0            +10.1 ps  0     7353  -         r28-repairs-laid-out.rst
R28   swamphen_wbu  routed, GDS     909 ps   +3.9 ps   0            +9.6 ps   0     0     6,878     r28-repairs-laid-out.rst
R28   swamphen_wbu  routed, GDS     952 ps   +28.4 ps  0            +9.6 ps   0     0     6,878     r28-repairs-laid-out.rst
R28   swamphen_wbu  ECO, GDS        909 ps   +13.8 ps  0            +9.6 ps   0     0     6,878     r28-repairs-laid-out.rst
R28   both          make signoff    952 ps   -         -            -         -     -     -         r28-repairs-laid-out.rst
R28   wbu_slice     sign-off        952 ps   +53.2 ps  0            +9.2 ps   -     -     -         r28-repairs-laid-out.rst
R28   swamphen_wbu  sign-off        952 ps   +62.8 ps  0            +10.0 ps  -     -     -         r28-repairs-laid-out.rst
R28   wbu_slice     sign-off, ECO   909 ps   +31.7 ps  0            +9.2 ps   -     -     -         r28-repairs-laid-out.rst
R28   swamphen_wbu  sign-off, ECO   909 ps   +19.8 ps  0            +10.0 ps  -     -     -         r28-repairs-laid-out.rst
R29   both          RTL bench       -        -         -            -         -     -     -         r29-withdrawn-reads.rst
R29   wbu_slice     routed, GDS     909 ps   -2.3 ps   -6.0 ps      +9.8 ps   0     0     8,999     r29-withdrawn-reads.rst
R29   wbu_slice     routed, GDS     952 ps   +17.9 ps  0            +9.8 ps   0     0     8,999     r29-withdrawn-reads.rst
R29   wbu_slice     ECO, GDS        909 ps   +5.0 ps   0            +9.8 ps   0     0     8,999     r29-withdrawn-reads.rst
R29   swamphen_wbu  routed, GDS     909 ps   +18.2 ps  0            +9.4 ps   0     0     6,694     r29-withdrawn-reads.rst
R29   swamphen_wbu  routed, GDS     952 ps   +40.6 ps  0            +9.4 ps   0     0     6,694     r29-withdrawn-reads.rst
R29   swamphen_wbu  ECO, GDS        909 ps   +24.5 ps  0            +8.9 ps   0     0     6,694     r29-withdrawn-reads.rst
R29   both          make signoff    952 ps   -         -            -         -     -     -         r29-withdrawn-reads.rst
R29   wbu_slice     sign-off        952 ps   +18.6 ps  0            +9.4 ps   -     -     -         r29-withdrawn-reads.rst
R29   swamphen_wbu  sign-off        952 ps   +33.8 ps  0            +9.5 ps   -     -     -         r29-withdrawn-reads.rst
R29   wbu_slice     sign-off, ECO   909 ps   +4.3 ps   0            +9.4 ps   -     -     -         r29-withdrawn-reads.rst
R29   swamphen_wbu  sign-off, ECO   909 ps   +16.5 ps  0            +9.0 ps   -     -     -         r29-withdrawn-reads.rst
R30   swamphen_wbu  ECO, GDS        909 ps   +24.5 ps  0            +8.8 ps   0     0     6,694     r30-top-eco-against-slice-eco.rst
R30   both          make signoff    952 ps   -         -            -         -     -     -         r30-top-eco-against-slice-eco.rst
R30   wbu_slice     sign-off        952 ps   +18.6 ps  0            +9.4 ps   -     -     -         r30-top-eco-against-slice-eco.rst
R30   swamphen_wbu  sign-off        952 ps   +33.8 ps  0            +9.5 ps   -     -     -         r30-top-eco-against-slice-eco.rst
R30   wbu_slice     sign-off, ECO   909 ps   +4.3 ps   0            +9.4 ps   -     -     -         r30-top-eco-against-slice-eco.rst
R30   swamphen_wbu  sign-off, ECO   909 ps   +16.5 ps  0            +9.0 ps   -     -     -         r30-top-eco-against-slice-eco.rst
R31   wbu_slice     routed, GDS     909 ps   -1.0 ps   -1.0 ps      +9.4 ps   0     0     9,005     r31-slice-hold-margin.rst
R32   both          RTL bench       -        -         -            -         -     -     -         r32-full-list-and-replacement.rst
====  ============  ==============  =======  ========  ===========  ========  ====  ====  ========  =========================
