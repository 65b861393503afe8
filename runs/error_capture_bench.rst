error_capture_bench: ERROR_CAPTURE in the bench, and seed-7 survivors 1, 13 and 14
==================================================================================

The member register ``ERROR_CAPTURE`` (address 0x09) was added to the RTL,
which makes 0x0A the first unmapped member address. The bench now reads it
over the ring in every member and compares it with the reference model, and
three survivors of the seed-7 draw at ``lag_tx`` (``runs/mutants_seed7.rst``,
Open items) are answered with bench checks. A fourth mutant of that draw,
which the bench had caught only through the cycle of one read, is now caught
by a check of its own. No RTL file was changed.

The changes are in ``tb/lag_tx_env.sv``, ``tb/lag_tx_probes.sv``,
``tb/lag_far_end.sv``, the three bench tops and ``model/lag_tx_model.sv``.
No run was added, so the run lists of the design files are unchanged.

Model and probe
---------------

The reference model keeps each member's ``ERROR_CAPTURE`` and counts the
uncorrectable data words and sideband codewords that the member reads. The
bench tells it of every read with an uncorrectable codeword that it causes,
drain and re-spray alike, and of every ring write to the register, and a core
reset clears it. Where the bench cannot tell the entry of a read (an
injection under traffic), the entry field is left out of the comparison.
The capture rule is one function of the model package.

A probe inside each member delays the SRAM request's address and kind by
three cycles, applies the same rule to every cycle from the decode's flags,
``capture_write`` and the core reset, and compares the result with the
register in every cycle. It also stamps the cycles of ring writes and errors
and counts the cycles in which the two meet. The sign-off's runs in Verilator
also simulate the members as netlists, which keep none of these names, so the
probe is built only outside Verilator. There the bench prints that no write
is aimed at an error and skips that step.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Case
     - Run
     - How
   * - reset value, address 0x0A, a write of all ones
     - ``registers``
     - every member reads 0 after reset, 0x0A answers status 2, and
       ``ERROR_CAPTURE`` reads 0 after a write of 0xFFFFFFFF
   * - a corrected error is not captured
     - ``registers``
     - every member reads 0 after the counters under traffic, with member 0's
       single error
   * - double error on a drain read
     - ``errors``, ``core_reset``, ``ring_reset``
     - member 0 takes single flits at rest, with the entry read from
       ``STATUS``. In the reset runs every member takes a double error in
       word ``m`` of its first flit after the core reset, in entry 0.
   * - double error on a re-spray read
     - ``errors``
     - member 1 holds a flit with a double error in word 6 behind its held
       MAC, its capture is cleared by a write, and it is re-sprayed at rest.
       ``[10]`` is set and the entry is the same.
   * - sideband error
     - ``errors``
     - members 3 and ``MEMBERS/2``, entry left out
   * - second error while ``[0]`` is 1
     - ``errors``
     - the capture holds through the sweep's doubles and the re-spray reads
       of held entries, and ``UNCORRECTED`` and ``SIDEBAND_ERRORS`` of every
       member equal the model's counts at the end
   * - write in the capture cycle
     - ``errors``
     - aimed at member 0 with ``[0]`` at 1 and at 0, as below
   * - poison alone
     - ``errors``
     - member 0 takes member 1's poisoned copy with check bit 7 of word 3 in
       error, and reads 0 with ``CORRECTED`` one up and ``UNCORRECTED``
       unchanged
   * - core reset clears, ring reset keeps
     - ``core_reset``, ``ring_reset``
     - every member is read before and after

The ring cannot choose the core cycle of a write by itself, so the bench
aims it. A frame started at one phase of the core clock reaches member 0's
register the same number of cycles later every time (52), and a flit offered
to member 0 at rest reaches the decode 8 cycles after it is offered. The bench
starts the write at that phase and offers the flit 44 cycles later. Both
cases met in the first attempt at both tops:

.. code-block:: text

   attempt 1 with [0] at 1: the error reached member 0's register 0 cycles after the write, in its cycle
   attempt 1 with [0] at 0: the error reached member 0's register 0 cycles after the write, in its cycle

To see that these checks fail, four scratch copies of
``rtl/lag_member_registers.sv`` outside the repository were run. The last two
were built with ``VERILATOR`` defined, as the sign-off's runs are, and so
without the probes.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Fault
     - Run
     - First failing line
   * - the write wins over a new capture
     - ``errors``
     - ``member 0: ERROR_CAPTURE holds 00000000, expected 00420011 after a ring write met an error``
   * - entry taken two cycles after the request
     - ``errors``
     - ``member 2: ERROR_CAPTURE holds 004b0081, expected 004a0081``
   * - a core reset keeps a valid capture
     - ``core_reset``
     - ``node 1 register 00000009 reads 00000005, expected 00000000 under mask ffffffff``
   * - a ring reset clears it
     - ``ring_reset``
     - ``node 1 register 00000009 reads 00000000, expected 00000005 under mask ffffffff``

Survivors
---------

Each mutant was placed from the draw's own description, applied to a scratch
copy of its one RTL file, and run with the bench before and after these
changes.

**1**, ``rtl/lag_credit_pools.sv:59``,
``report_after[c][j] && !report_after[c][m]`` inverted for channel 4, member
5 and member 0. With member 5 above the rotation pointer and member 0 not,
member 0 is taken to come first and member 5 second, so when both report
channel 4 in one cycle no report is taken. The far end can now send one count
on a set of links in one cycle. At the end of ``registers``, with a head of
the channel waiting in ``in0`` and every pool of the channel empty, the
member that sends the next flit is the one whose report was taken. Every
link reports each channel until every member has taken the credit once, so
each member is tested, as the taker, against every other. Channel 0 also
takes reports on pairs of links, which check the lowest member above the last
taken and the wrap to the lowest. The channel with the saturated grant is
left out, as in the latency measurement.

A first version on channel 0 alone failed on a copy with the expression
inverted for every channel and pair, but the seed-7 draw still listed the
survivor, because the draw places the fault in one channel and pair. The
credit pools' assertions were taken out of both copies, because the draw
reads the RTL without them and one of them fails on the copies.

.. code-block:: text

   3 errors, the first: reports of channel 4 on links 11111111 in one cycle: members 00000000 took the credit, not one

The bench before these changes failed ``registers`` on that copy only with
the eight unmapped-address lines that this RTL gives it anyway.

**13**, ``rtl/lag_secded_decode_72_64.sv:43``, bit 0 of
``syndrome & (syndrome - 8'd1)`` stuck at 1 in member 0's decode of word 3,
so a check-bit error there is uncorrectable. Member 1 holds a flit with a
double error behind its held MAC and is re-sprayed at rest, so member 0,
which ranks first with every queue empty, takes the poisoned copy as its
first write, with a single error pending on bit 5 of word 3. That bit's column
holds both poison bits and check bit 7, so the word decodes with check bit 7
alone in error. The bench checks that the copy reached member 0 and that
member 0 counted one corrected error and no uncorrectable one, and captured
nothing.

.. code-block:: text

   3 errors, the first: member 0: a poisoned copy with check bit 7 of word 3 in error counted 0 corrected and 1 uncorrected

**14**, ``rtl/lag_member_write.sv:69``, bit 58 of ``64'd1 << inject_bit``
stuck at 0 in member 4. A double error from bit 58 then flips bit 59 alone,
which is corrected. The error sweep of ``errors`` now gives every member but
member 0 doubles from bits 56, 58, 60 and 62 of its own word as well, so
every bit of the top byte is flipped on every member, at 28 more ring writes
at eight members. Each double must leave its member poisoned.

.. code-block:: text

   ERROR member 4: 1 double errors left the MAC without poison

The bench before these changes passed ``errors`` on the copies of 13 and 14
(84,110 cycles).

**106** (control), ``rtl/lag_member_link.sv:117``, bit 5 of member 6's
``ack_pointer`` inverted on the hold input of its update, so the bit toggles
in every cycle in which no entry is freed. The bench before these changes
caught it in ``registers`` because the reset-value read of member 6's
``STATUS`` reached the core side in a cycle with the bit set. The extra reads
of ``ERROR_CAPTURE`` moved that read by one cycle, and a draw with the checks
above let the mutant pass. ``registers`` now reads every member's ``STATUS``
at rest three times, the frames started one and two ring periods apart in the
core clock's phase, so that two of the reads reach the core side an odd
number of cycles apart. Each read must show the acknowledgment pointer equal
to the write pointer and the same value as the first.

.. code-block:: text

   3 errors, the first: member 6: STATUS reads 00602005 with status 0 at rest, after 00602005

Results
-------

``make -j4 bench bench-tx4 bench-members bench-variants bench-xcheck`` with
one simulation thread and one build thread per run passed all 40 runs. Only
the four runs below changed length. The figures before are those of the
bench before these changes on this RTL, where ``registers`` failed on the
unmapped-address probe at 0x09. The twelve runs of the design files at
``lag_tx`` add up to 558,527 cycles, against 497,009 before.

.. list-table::
   :header-rows: 1

   * - Run
     - lag_tx before
     - lag_tx after
     - lag_tx4 before
     - lag_tx4 after
     - Watchdog
   * - ``errors``
     - 84,110
     - 105,743
     - 64,532
     - 77,087
     - 160,000 (was 120,000)
   * - ``registers``
     - 78,381, FAIL
     - 108,933
     - 46,365, FAIL
     - 62,057
     - 250,000
   * - ``core_reset``
     - 54,045
     - 59,645
     - 39,918
     - 42,234
     - 100,000 (was 80,000)
   * - ``ring_reset``
     - 8,064
     - 11,797
     - 5,619
     - 7,179
     - 80,000

The sign-off command's design and bench checks of ``lag_member``
(``--only design,bench``) passed 14 of 14 and 16 of 16 items, with no place
where the bench reaches inside the design. Its ``rtl_simulation_s`` was
37.7 s, under the limit of 40 s. An earlier build of the bench before these
changes and the new build, run one run at a time and in turn on the same
machine at a load average of 14 to 20, took 34.6 s and 40.1 s for the twelve
runs. An unchanged run varied by up to a tenth between them, so the margin
under the limit depends on the machine's load.

The mutant draws were run with ``--only mutants`` on this checkout with these
changes, the seed-7 draw with ``--seed 7``:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 954 s   (lag_tx, seed 7)
   all      90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 1 set aside)
   control  95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

Mutants 1, 13, 14 and 106 are caught by ``registers``, ``errors``, ``errors``
and ``registers``. The survivors are 2, 5 and 18 (all) and 96 (control), the
four that the record mutants_seed7_proofs puts to the equivalence tool. Mutant
9 is counted as caught because ``errors`` does not finish under it within the
draw's time limit. Run alone in Verilator it ends with BENCH FAIL after 96 s.
The same draw on the bench before these changes (mutants_seed7_proofs) gave
24 of 30 (FAIL) and 19 of 20.

.. list-table::
   :header-rows: 1

   * - Draw
     - All
     - Control
   * - lag_tx, seed 7
     - 27 of 30, PASS
     - 19 of 20, PASS
   * - lag_tx, default
     - 29 of 30, PASS
     - 18 of 20, PASS
   * - lag_tx4, default
     - 30 of 30, PASS
     - 20 of 20, PASS
   * - lag_tx4, seed 7
     - 25 of 30, FAIL
     - 18 of 20, PASS
   * - lag_member, default
     - 29 of 30, PASS
     - 20 of 20, PASS

The default draws repeat the figures of the release 1.1 record. The seed-7
draw at ``lag_tx4`` leaves the seven survivors that mutants_seed7_proofs
lists, none of which these changes address.

Open items
----------

The aimed writes and the probe's check of every cycle run only in the
project's own bench runs, not in the sign-off's runs in Verilator, where
coverage and mutants are judged. The check of mutant 14 covers the top byte
of each member, not every bit, which would cost about 500 ring writes. No
run reads a flit with both poisoned and uncorrectable words, so the rule that
only the uncorrectable words are shown is not checked beyond a poisoned flit
read alone. The interface document's register table does not list
``ERROR_CAPTURE`` yet. Coverage and the runs on netlists were not run with
these changes.
