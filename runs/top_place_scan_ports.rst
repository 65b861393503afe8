top_place_scan_ports: scan outputs timed at the shift period in func mode
========================================================================

The first placement with the partition's timing view read -1845 ps of setup
slack. Every failing endpoint was a scan output:

.. code-block:: text

   Startpoint: g_member[7].u_member
   Endpoint: scan_out[158] (output port clocked by clk)
           -1844.73   slack (VIOLATED)

The constraints gave the scan ports a fifth of the 10 ns shift period (2 ns)
in both modes, and in func mode that is more than the 900 ps core period.
With ``scan_en`` low the scan ports carry nothing, so the constraints now
give them a fifth of each mode's period and, in func mode, false paths from
``scan_in`` and to ``scan_out``, with the reason written beside them. Shift
mode still times them at 2 ns.

==================  ============  ============
Figure              Before        After
==================  ============  ============
WNS (ps, SS)        -1844.7       +14.5
TNS (ps, SS)        -357,148      0
==================  ============  ============

The run after the fix also took in RTL edits of the hub made in the
meantime (42,759 against 46,757 cells), so the two placements differ in
more than the constraints. No other path of the first run failed.
