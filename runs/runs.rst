Runs of the demod block
=======================

One line per run that decided something. Slack is in ns at the slow corner with
5% OCV and the specification's uncertainty, hold at the fast corner. Before the
clock tree the clocks are ideal. Area is standard cells plus SRAMs.

===  ==================  =======  =====================  ======  ======  ========  =======  ======  ==========
Run  Stage reached       Commit   WNS core / fe / pclk   TNS     Hold    Overflow  DRC      Cells   Area (um2)
===  ==================  =======  =====================  ======  ======  ========  =======  ======  ==========
s1   synthesis           5a079b2  -1.26 (estimate)       -607.7  n/a     n/a       n/a      63,695  1,615,954
s2   synthesis           b7a9775  -1.01 (estimate)       -439.1  n/a     n/a       n/a      64,138  1,644,207
p1   detailed placement  b7a9775  +0.68 / +2.36 / +5.53  0       -0.23   2 edges   not run  64,138  1,832,448
f1   whole sign-off      0b73eaf  +0.307 (worst of all)  0       +0.039  none      0        64,130  1,865,842
f2   whole sign-off      355b988  +0.328 (worst of all)  0       +0.057  none      0        64,130  1,869,364
f3   whole sign-off      e4df114  +0.328 (worst of all)  0       +0.056  none      0        64,130  1,869,381
===  ==================  =======  =====================  ======  ======  ========  =======  ======  ==========

Synthesis slack is the synthesis tool's own estimate from fan-out wire loads,
before any repair. Hold at placement is before the clock tree and hold repair.

Records: *First synthesis and the multiplier count* (s1, s2), *First placement*
(p1), *Loop convergence of the first arithmetic*, *Bench, coverage and mutants*,
*First whole sign-off run* (f1), *Outline, ECO and the recorded sign-off
run* (f2, f3). Run f3 ended in SIGNOFF PASS and is recorded in
``runs/signoff.csv``, with its verdict lines in ``runs/signoff-f3.txt``.
