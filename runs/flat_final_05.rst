flat_final_05: flat timing on the closure layouts
=================================================

``make flat-timing`` timed the partition and the top built by the flows of
commit ``3bbdb09``: the partition at 285 sites with ``mac_ready`` registered
(the layout of ``signoff_lag_member_04``), and the top with its trunk on M7,
the clock groups balanced on routed wires and its pins two tracks apart.
Every loaded driver had parasitics. No miss is accepted, so a session with a
miss fails. All four sessions passed:

.. code-block:: text

   PASS flat timing func ss
   PASS flat timing func ff
   PASS flat timing shift ss
   PASS flat timing shift ff

=====================  ==================  ==================
Figure                 flat_final_04       flat_final_05
=====================  ==================  ==================
Setup WNS, func SS     -46.1 (51 ends)     +2.0
Hold WNS, func FF      -2.0 (6 ends)       +0.7
Hold WNS, shift SS     +20.6               +16.4
Hold WNS, shift FF     -2.0 (6 ends)       +0.7
Re-spray setup, SS     6.8                 4.2
Re-spray hold, FF      13.6                13.9
Skew across levels     153.0 SS, 110.2 FF  54.8 SS, 39.9 FF
=====================  ==================  ==================

The worst hold at FF (+0.7 ps) is in the spine beside row 0. The boundary
paths into the partitions hold at least 9.8 ps at FF (partition 3), so the
partitions' 6 ps of cross-level margin is still unspent.

The skew figures leave the SRAMs out. The script meant to leave out macros,
but the SRAM views carry no macro flag in the flat session, so earlier runs
counted the partitions' SRAM clock pins, which the partition clocks early on
purpose. It now leaves them out by their cell names. On the same layouts the
SRAMs gave 105.1 ps at SS and 69.2 ps at FF; ``flat_final_04`` and earlier
runs include them.

``make check-targets`` was run on these layouts without the top's sign-off
report, which a whole run has yet to write, so its IR check was left out:

.. code-block:: text

   PASS partition utilization: 61.9% (62% within 1 point): cells 3115, taps 98 and 10 macros 6671 um2 over a core of 15956 um2, fill and decap left out
   PASS top SLVT share: 11.5% (at most 32%): 10083 SLVT of 87892 cells, fill, decap and taps left out
   PASS clock skew across levels at SS: 54.8 ps (at most 90 ps) over 47077 registers, insertion 503.1 to 557.9 ps, ...
   PASS clock skew across levels at FF: 39.9 ps (at most 90 ps) over 47077 registers, insertion 315.7 to 355.6 ps, ...
   PASS re-spray latency per member: 0: 7, 1: 7, 2: 7, 3: 7, 4: 7, 5: 7, 6: 7, 7: 7 cycles (at most 10, equal for every member)

The floorplan, channel, M6 reservation and partition SLVT checks passed as
well.
