signoff_lag_member_01: whole sign-off run of the partition
==========================================================

``signoff run signoff/lag_member.toml -j 4 --record`` was run on the
15-row partition built by the flow of commit ``19ba160`` (the RTL of
``2216bf4``, the testbench of ``1a2de4b``), with the scan and crossing
entries of ``4efc219``. It took 49 minutes and ended in SIGNOFF PASS, the
first at either level. The figures are in ``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 520 s
   PASS  clocks       16 of 16 items passed, 1701 s
   PASS  ir           2 of 2 items passed, 2358 s
   PASS  drc          3 of 3 items passed, 2519 s
   PASS  gatesim      24 of 24 items passed, 2580 s
   PASS  mutants      2 of 2 items passed, 2950 s
   SIGNOFF PASS lag_member: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

An earlier whole run on the 16-row partition failed five checks. Scan
inserted by the layout was not declared (equiv, rtl), no clock crossing was
listed (crossings), the design's assertions and the testbench's pin checks
judged a gate-level start before reset had acted (gatesim), and no figures had
been recorded (record). The configuration now lists the scan and the four
crossing groups, and the testbench holds assertions and pin checks until cycle
16 of the reset that it drives from time 0.

======================================  ===========  ===============
Figure                                  Limit        Measured
======================================  ===========  ===============
Setup slack, worst mode and corner      0            +23.3 ps
Hold slack, worst mode and corner       0            +6.2 ps
Static IR drop, VDD and VSS             1.0%         0.86%, 0.84%
Clock slew at TT                        60 ps        42.9 ps
Port register skew (clk)                45 ps        6.7 ps
Utilization (cells, taps, macros)       62%          58.9%
Power, workload at TT                               64.0 mW
Mutants, all and control                26/30, 14/20 28/30, 20/20
Lines and branches covered              90%          99.6%, 99.0%
======================================  ===========  ===============

The SRAMs have a typical view only, so every figure on an SRAM path is an
estimate with a 10% derate. The run judges the partition alone: flat timing
with the top and the top's own run are recorded apart.
