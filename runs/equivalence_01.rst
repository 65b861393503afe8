equivalence_01: the routed netlists of both levels against the RTL
==================================================================

``make equivalence`` proves each level's last flow netlist equal to its RTL.
Both sides hold ``scan_en`` and ``test_mode`` at 0 and lose ``scan_out``,
which the RTL ties low and the layout stitches. The SRAM macros, and at the
top the eight partitions, are black boxes compared at their pins. Both
clocks are named. The claim is one way: every power-up of the netlist
behaves as some power-up of the RTL, with registers related by behaviour
rather than paired by name.

At the top the partition is read on both sides as a macro of its slow
Liberty view, as the top's synthesis reads it, so the top's proof covers the
hub, the corridor and every wire to the partitions' pins, and the partition's
own proof covers its inside. The top's proof is guided by the inner stages of
a second run of the top's synthesis, which must give the flow's netlist byte
for byte.

========================  =====================  =====================
Figure                    lag_member             lag_tx
========================  =====================  =====================
Netlist                   routed (6_final.v)     routed, before the
                                                 scan reorder
Outputs compared          745                    1,307
Box pins compared         718 (10 SRAMs)         5,144 (8 partitions)
Registers, RTL / netlist  4,381 / 4,381          12,794 / 12,778
Result                    equivalent, exit 0     equivalent, exit 0
Checker wall time         15 to 18 s             43 to 46 s
Target wall time          about 20 s             about 3 min
========================  =====================  =====================

The top's newest routed netlist fails, as the section on the scan reorder
below explains. The top's target also reruns synthesis for the stages (about
95 s). The 16
registers of the top's RTL with no partner are read by nothing, among them
the diagonal of the re-spray age matrix (``u_hub.u_respray_control.older``).

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace,
   with registers free (not paired one to one), assuming inputs held at constants:
   scan_en=0, test_mode=0; the golden powers up in whatever state serves; control_rule: off
   (glitches on clocks and resets are not looked for); boxes, compared at their pins alone: 8

Closing the top
---------------

The first attempts ran on the placed top of an earlier synthesis and ended
with no answer (exit 2), which fails the check.

=====================================================  ==========================
Attempt on the placed top                              Outcome
=====================================================  ==========================
no hints, partition as a box of the reference          no answer at 767 s of 900
hints, partition as a box of the reference             no answer; the stages name
                                                       the partition's cell, which
                                                       the box does not define
hints, partition from its Liberty view                 no answer at 996 s, two
                                                       points open
                                                       (``u_hub.released``,
                                                       ``u_hub.respray_release``)
=====================================================  ==========================

On the routed top of the next synthesis, with hints and the partition read
from its Liberty view, the proof closed in 42 s with both resets named and in
46 s without them, so the job names no reset and makes the stronger claim.
Should a later synthesis leave the proof open again, naming ``rst_n`` and
``ring_rst_n`` with 12 cycles is the fallback, at the cost of a claim that
starts from reset.

Registers paired by name were also tried at the partition. That proof ended
with no answer, because some registers of the netlist carry no name of the
RTL (``mac_beat[0]``).

The routed top after the scan reorder
-------------------------------------

The next run of the top orders its chains by clock net after the clock tree
is built. Its placed netlist still proves equal, but the clock-tree and
routed netlists do not (exit 1, 381 s):

.. code-block:: text

   Found difference for PO: g_member[0].u_member.wr_data[106] (index 0)
   Verdict: NOT-EQUIVALENT (exit 1)

The difference is real. The multiplexer gate ``_084316_`` that selects bit
106 of member 0's write data takes two inputs from
``u_hub.u_pick.g_source[2].stored[133]`` in the placed netlist and from
``u_hub.u_respray_queue.g_entry[1].stored[122]`` after the clock tree. The
first flop was the last of chain 25, and its QN drove a buffer that fed both
the way to ``scan_out[25]`` and the multiplexer. The reorder moves the input
of the first buffer behind a chain's last flop to the new last flop, which
carries that buffer's logic loads along. In the placed top 20 of the 40 own
chains end on such a shared buffer. The scan shift check passes on this
netlist, since every chain still shifts at its length. The reorder must
instead give the new last flop its own way to ``scan_out`` and leave a
shared buffer where it is. Until that is done ``make equivalence-top`` fails.

Bad inputs
----------

The check was seen to fail on netlists made by
``tests/cases/netlist_gate_fault.py``, run through the same targets with
``SCAN_MEMBER_NETLIST`` or ``SCAN_TOP_NETLIST`` pointing at the bad copy.

================================================  ================================
Bad netlist                                       Outcome
================================================  ================================
partition, XOR2 gate ``_18292_`` made an XNOR2    not equivalent (exit 1) at
                                                  ``respray_data[181]``, 8 s
top, buffer driving ``in0_ready`` an inverter     not equivalent (exit 1) at
                                                  ``in0_ready``, 4 min 52 s
top, XOR2 gate ``_081753_`` made an XNOR2         no answer (exit 2) after 19 min,
                                                  which fails the check but names
                                                  no difference
================================================  ================================

Left out
--------

Scan paths are not compared, since ``scan_en`` is held at 0, and the scan
shift check covers them. Glitches on clocks and resets and the clock-domain
crossings are not checked (control_rule off, as with any design of two
clocks). The SRAMs' insides and, at the top, the partitions' insides are
compared at their pins only.
