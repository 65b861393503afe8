member_synth_01: first synthesis of the partition
=================================================

The full partition was synthesized at the slow corner (SS, 0.63 V, 100 C)
with the LVT, RVT and SLVT libraries, registers kept by name and polarity,
and the seven instantiated clock gates kept (``make member-synth``).

.. code-block:: text

   [FLOW-040] 13765 cells, 4358 of them registers, area 8818.4; the clock of
   900 ps is met with 7 ps to spare, by an estimate of the layout
   [FLOW-046] the latest path runs from u_replay.raw_data[461]$_DFF_P_/QN to
   u_decode.respray_poison$_DFF_P_/D

The area above includes the ten SRAMs by their Liberty area (6536 um2), so
the standard cells take 2282 um2. SLVT cells are 7.0% of the count.

============================  ==========  ==========
Figure                        Plan        Synthesis
============================  ==========  ==========
Cells                         33,000      13,765
Registers                                 4,358
Standard cell area (um2)      about 5000  2282
============================  ==========  ==========

The partition has 42% of the planned cells and 46% of the planned cell
area. The outline was sized for about 6,500 um2 of routed cells, so the
partition will land well under the specification's 62% utilization (45% at
placement, see member_place_01). The outline is kept, because it is fixed by
the pin edge and the two SRAM rows, and is for the floorplan owner to judge.

The unrepaired timing report of synthesis (ideal clock, wires by fan-out,
no buffering) reads -374 ps, on the SRAM address from the re-spray read
register through the port arbiter to all ten macros (fan-out 80). Placement
buffers this net and the path no longer appears among the worst 200.
