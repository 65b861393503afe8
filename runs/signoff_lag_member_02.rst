signoff_lag_member_02: whole sign-off run of the partition with split supply pins
=================================================================================

``signoff run signoff/lag_member.toml -j 4 --record`` was run on the
partition built by the flow of commit ``e4c415f``, whose only change from
``signoff_lag_member_01`` is that each M6 supply line is drawn as one piece
per M5 strap (``runs/top_ir_grid.rst``). The RTL and testbench are those of
the first run. It took 45 minutes, beside other runs, and ended in SIGNOFF
PASS.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 510 s
   PASS  ir           2 of 2 items passed, 1650 s
   PASS  clocks       16 of 16 items passed, 1866 s
   PASS  drc          3 of 3 items passed, 2214 s
   PASS  mutants      2 of 2 items passed, 2662 s
   SIGNOFF PASS lag_member: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The split lines changed the routes a little, and the flow's own figures moved
from +20.3 to +26.6 ps of setup at SS and from +5.9 to +7.0 ps of hold at FF.

======================================  ===========  ==============  ==============
Figure                                  Limit        run 01          run 02
======================================  ===========  ==============  ==============
Setup slack, worst mode and corner      0            +23.3 ps        +27.1 ps
Hold slack, worst mode and corner       0            +6.2 ps         +7.2 ps
Static IR drop, VDD and VSS             1.0%         0.86%, 0.84%    0.86%, 0.84%
Clock slew                              60 ps        42.9 ps         42.2 ps
Port register skew (clk)                45 ps        6.7 ps          5.9 ps
Utilization (cells, taps, macros)       62%          58.9%           58.9%
Cells placed                                         19,459          19,506
Power, workload at TT                                64.0 mW         64.0 mW
Mutants, all and control                26/30, 14/20 28/30, 20/20    28/30, 20/20
Lines and branches covered              90%          99.6%, 99.0%    99.6%, 99.0%
======================================  ===========  ==============  ==============

The SRAMs have a typical view only, so every figure on an SRAM path is an
estimate with a 10% derate. The top's run ``signoff_lag_tx_03`` uses this
run for its ``levels`` check.
