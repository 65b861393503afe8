member_place_01: first placement of the partition
=================================================

The partition was placed from the floorplan stage (``make member-place``):
timing-driven global placement at a target density of 0.6, scan stitching
by location, repair of slew and capacitance, detailed placement and setup
repair. Timing is at the slow corner with ideal clocks, scan flops, clock
gates, 5% derates, 10% on the SRAMs and 27 ps of setup uncertainty.

.. code-block:: text

   setup_wns_ps 38.5   setup_tns_ps 0.0   hold_wns_ps -15.0
   cells 15323   flops 4358   slvt_pct 3.3
   cell_area_um2 2862.0   macro_area_um2 6671.3   utilization_pct 45.0

The global router's estimate found the design routable, with the tightest
area at (30.8, 65.0) um asking for 106% of what the detailed route fills
with ease (its message is in ``tools/log_excerpts.rst``).

The worst setup ends are in the decoder and the error counters, with 38 to
54 ps to spare (the timing goal of this stage allows -45 ps):

=========================================  ==========
End                                        Slack (ps)
=========================================  ==========
``u_decode.uncorrectable_flags[6]``        38.5
``u_drain.g_slot[0].poison``               41.7
``u_decode.respray_poison``                41.7
``u_registers.corrected_count[31]``        49.0
``u_decode.corrected_flags[2]``            51.2
=========================================  ==========

The decoder paths run from ``u_replay.raw_data`` through the (72,64)
syndrome, its compare against the single-bit and poison patterns, and the
OR over eight codewords, in about 17 levels. They meet, but are the first
to watch once the clock tree and wires are in.

Hold misses by up to 15 ps before the clock tree, at the first flop of the
scan chains (``scan_in[15]`` to ``node[3]``, -15.0 ps) and at the spine-edge
input registers (``wr_data`` to ``u_write.input_data``, -12.5 ps), whose
-6 ps early input delay asks for delay cells. Hold is repaired after the
clock tree.

Scan: 4352 flops in 15 clk chains of 286 (the last 276) and one ring_clk
chain of 72; the six synchronizer flops are not scanned.

An early sign-off run on this placement (``signoff run --early``) passed
the tap rule, exceptions and the constrained check. Its sdc check failed on
the SRAM hold-check derate (0.9 early, which helps); the derate is now 1.1
on both checks, and the item passes. The remaining sdc failures are the
port budgets, drivers and loads, which need ``[[timing.port]]`` entries in
the partition's sign-off configuration.

Not measured at this stage: routing DRC (not routed), hold after the tree,
and timing at the fast corner.
