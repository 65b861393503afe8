mutant_member23_proof: equivalence run on the partition's mutant survivor 23
============================================================================

Survivor 23 of the partition's mutant draw (default seed) holds ``rst_n`` at
1 in the ring node's ``reg_request`` (``rtl/lag_ring_node.sv``, line 60).
During a core reset the mutant then lets a ring request reach the member's
registers and loads ``read_data`` and ``valid_address``. Every register that
a write can reach is held in that reset, the acknowledge is held low, and
the ring side answers not ready once the reset has crossed its synchronizer.
The argument that no port shows the difference is in the record
``function_03`` (section Survivors). This run put the mutant to the
equivalence tool, to prove or refute that argument.

Method
------

A scratch copy of ``rtl/lag_ring_node.sv`` with ``rst_n`` replaced by
``1'b1`` in that one expression was compared with the real RTL at
``lag_member`` by ``tools/equivalence/mutant_proof.sh``, in both directions,
from reset (``rst_n`` and ``ring_rst_n`` low for eight cycles), with
``scan_en`` and ``test_mode`` at 0, one thread and 1,800 s of wall time a
direction. The RTL was that of commit ``0914483``. Nothing in the repository
was changed for the run.

Result
------

.. list-table::
   :header-rows: 1

   * - Direction
     - Start
     - Result
   * - real RTL against mutant
     - from reset
     - no answer, the search for a relation between the registers out of its
       budget at 1,287 s
   * - mutant against real RTL
     - from reset
     - no answer, out of budget at 1,268 s
   * - both
     - from reset, registers without a reset starting equal
     - stopped after about ten minutes to free the machine for the release
       run, no result

No difference was found, and nothing was proved. The tool looks for a
relation between the two designs' registers, and here none holds: after a
core reset in mid-access the mutant's ``read_data`` differs from the real
one until the next access loads both, so the equality at the ports rests on
the acknowledge and the ring side's state rather than on the registers.

Open
----

Survivor 23 stays argued and not proved. The third run, with registers that
have no reset starting equal, was not finished.
