member_cts_sram_clock: SRAMs clocked ahead of the registers
============================================================

The first clock tree of the partition (flow of commit 9bc643b, build of the
placed database of that commit) took the SRAM clock pins off the clock net
before the tree was built and then joined each SRAM to the nearest leaf net
of the register tree. The leaf buffers sat 32 to 74 um from the SRAM clock
pins, because the pin channels between the SRAMs have no rows, so the SRAMs
were clocked late:

.. code-block:: text

   Clock clk
     313.7 source latency u_replay.g_word[0].u_sram.u_macro/clk ^
    -146.8 target latency u_replay.raw_data[53]$_DFF_P_/CLK ^

A late SRAM clock is the wrong way round for the 50 ps hold requirement of
the fakeram inputs (55 ps with the 10% derate of the typical-only view).
Hold repair found 1,340 failing endpoints, stopped at its buffer limit after
3,943 buffers and left -51.5 ps.

The SRAM paths have far more setup slack than that requirement. With the
late clock the read path (SRAM to ``u_replay.raw_data``) had 440 ps and the
write path (``u_write.write_valid`` to ``we_in``) 399 ps at SS. Each SRAM now
gets a clock buffer of its own at the edge of the logic band, fed from the
net behind the root buffer, so that the SRAMs are clocked about 100 ps
before the mean of the registers. Hold into the SRAMs then needs almost no
buffers, and the read path starts earlier.

=======================================  ===============  ===============
Figure (clock-tree stage, SS and FF)     leaf net         own buffer
                                                          from the root
=======================================  ===============  ===============
SRAM clock latency, SS (ps)              296 to 314       64
Hold endpoints failing before repair     1,340            689
Worst hold before repair (ps)            -137.7           -53.3
Hold buffers added                       3,943 (limit)    2,010
Hold after repair (ps)                   -51.5            +5.7
Setup WNS (ps)                           +8.9             +16.3
Cells                                    20,140           18,362
=======================================  ===============  ===============

On the routed partition 104 of the 708 SRAM inputs are driven by a hold
buffer. Timing into and out of the SRAMs rests on the kit's typical-only
model and is an estimate.
