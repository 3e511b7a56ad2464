Second build of release 1.4 (t29)
==================================

Run t29 builds both levels of release 1.4 again from synthesis, each in a
clean clone of the release commit 096d5bc with build/ empty, and compares
the final DEF, netlist and GDS with the sums that t27 and t28 left in
eco/v1.4.sha256 and eco/v1.4_g133.sha256. The block ran ``make gds
THREADS=8`` and the grade ``make GRADE=g133 gds THREADS=6``, side by side
from 08:05 on 2026-12-25. No sign-off, own check or hand-off was run on
these builds, since the files are those that t27 and t28 signed.

Both builds match every sum:

::

   block (scripts/release_hash.py eco/v1.4.sha256)
   ok   6_final.def 1faa34f67f9374e187aff302e55ba3dd6c653800a32f9be7d14e490d9d5f308b
   ok   6_final.v 04a7f17325016aa220ad1193e422489313f978271bf25c101324e53b22b6878e
   ok   6_final.gds 4974ba3807de78ddbde51372e2cbf21d73b95f1304afafe9a7c0696f2414296a

   grade (scripts/release_hash.py eco/v1.4_g133.sha256)
   ok   6_final.def 12db7328c3b4140cdd8ace5aa6a8a585a072515b832cf89faf5cf34cab6b798e
   ok   6_final.v 7bff319050628da65f1dd82208606b3051439c7b23737882a36d5c7801e12120
   ok   6_final.gds 24ad73551065b0df272918c91cde6b6a6e0d58f7543288e56c30c0d74a68e182

The block's ECO stage made the same clock session as t27's second ECO, and
the grade's session, which t28 did not have, left its tree alone:

::

   block  ECO clock after: 2 buffers added, clk_core register sinks expected at 354.0 to 418.8 ps
   block  ECO rule check: 0 new markers, 16 new of a known class, 8 markers gone
   grade  ECO clock: 414.8 ps is within 420 ps, nothing to change
   grade  ECO rule check: 0 new markers, 5 new of a known class, 0 markers gone

So release 1.4 rebuilds from committed files at these thread counts, and
t28's sums hold for a build that runs the ECO stage's clock session.

Run times
---------

.. list-table::
   :header-rows: 1

   * - Stage
     - Block (8 threads)
     - Grade (6 threads)
   * - Detailed routing
     - 73 min, 21.7 GB
     - 90 min, 21.8 GB
   * - ECO stage
     - 81 min, 29.9 GB
     - 59 min, 30.1 GB
   * - Synthesis to GDS
     - about 4 h
     - 3 h 23 min

The block's first router rule check after detailed routing was killed by
the kernel for want of memory (signal 9 after 1,652 s, with the grade's
ECO sessions running beside it). ``make gds`` was started again, took the
routed database as it was, and repeated only that check. The block's
total includes the killed check and the wait before the new start.

Not checked
-----------

- The rebuilt files were compared by their sums alone. No sign-off, own
  check, hand-off or picture was made from them.
- Only the thread counts of record (eight and six) were tried.
