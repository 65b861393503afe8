lag_tx4_d1_rebuild: the released lag_tx rebuilt from the derivative's checkout
=============================================================================

Run: ``make member-final member-abstract`` and ``make top-final`` in this
checkout (commit ``fbbc800``, TOP_LEVEL left at lag_tx), compared with the
build of release 1.0 (commit ``4fd3b40``). GDS digests are from
``scripts/layout_digest.py``, which clears the writer's dates.

.. list-table::
   :header-rows: 1

   * - File
     - This checkout (first 16 hex digits)
     - Release 1.0
   * - lag_tx 6_final.def, sha256
     - 8e1812ecb2febfbb
     - 8e1812ecb2febfbb
   * - lag_tx 5_route.def, sha256
     - 30d07ec4776ebad2
     - 30d07ec4776ebad2
   * - lag_tx 6_final.gds, digest
     - 2036af4cb9df8e6a
     - 2036af4cb9df8e6a
   * - lag_member 6_final.gds, digest
     - 130df75bc5f77f9b
     - 130df75bc5f77f9b
   * - lag_member 6_final.def, sha256
     - 3a80ffb229b2f2b8
     - 3a80ffb229b2f2b8

The release 1.0 column was taken from the release build in an earlier pass;
that build is no longer on the machine. The released layouts rebuild
unchanged. The same checkout passes ``make top-check top-routed-check``,
``make scan-shift`` (168 chains, 47,703 flops), ``make equivalence``
(equivalent) and the sign-off bench of lag_tx (16 of 16).
