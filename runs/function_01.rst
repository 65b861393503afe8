function_01: testbench and mutants at both levels
=================================================

The sign-off command's function checks were run on the RTL and testbench of
commit 8d0b0e9 (mutants) and 9b3ce6b (bench, after the port-reset release
fix), with `--only bench` and `--only mutants` at each level.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 82 s
   figures: bench_tx_bits_per_cycle=1024 bench_cycles=8918 bench_respray_latency_cycles=7
            bench_respray_latency_spread_cycles=0 bench_credit_latency_cycles=5

==========================  =================  =================
Mutants caught              before new checks  after new checks
==========================  =================  =================
lag_member, all (bar 26)    25 of 30           28 of 30
lag_member, control (14)    14 of 20           19 of 20
lag_tx, all (bar 26)        21 of 30           27 of 30
lag_tx, control (14)        12 of 20           17 of 20
==========================  =================  =================

The new checks (tb/lag_tx_probes.sv) sweep single and double errors over
every data bit and the sideband codeword, silence each channel on each link
in turn, withhold acknowledgments, fill every replay buffer to 256 behind held
MACs, and measure the pick rate of each pair of members. Each was seen to fail
on the mutant it was written for. The twelve runs take about 17.5 s together
in Verilator.

Survivors that remain, with their reading:

* lag_member 23: a ring request not gated by the core reset reaches only
  registers held in reset and is answered not ready; no port shows it.
* lag_member 26: a check-bit error of data word 7 cannot be injected, because
  the INJECT register reaches only data bits and the sideband codeword.
* lag_member 99: a stale peer-seen flag after a rejoin could age a channel one
  tick early; no test times that case yet.
* lag_tx 2: the full error sweep runs on member 0 only; member 3's word 1 is
  not swept.
* lag_tx 4: member 6 left out of the second slot's choice shows no change in
  the pair-pick rate; no test found for it yet.
* lag_tx 13: the replay-space mirror's count kept through a core reset needs
  a member failure after a core reset in mid-traffic; the best next test.
* lag_tx 96, 101, 106: a re-spray mark of one entry, and two ring-node
  handshake states that frames at least six ring cycles apart cannot reach.

Not run: coverage, gate-level simulation.
