Top fixes (releases 1.5.1 and 1.6.1)
====================================

Releases 1.5.1 and 1.6.1 are releases 1.5 and 1.6 with three faults of the
top's RTL mended by ``eco/top_fixes/rtl.patch``, and with the tests that
find them in ``eco/top_fixes/tb.patch``. The clusters do not change. Both
tops are laid out afresh (``make power-top`` and ``make large-top``) and
signed off again. The flat check now times hold at SS as well as at FF. All
figures are at SS unless a corner is named. They come from the development
builds of this record, whose final DEFs the release run of ``bd7075e``
rebuilt byte for byte (runs/release.rst), and from that run's sign-off,
which gave the same figures.

Faults and mend
---------------

Every release from 1.0 to 1.6 carries the three faults, since they come
from ``rtl/top``.

- A flush whose close fell in the cycle in which a full pass started lost
  the job end. ``feature_dispatch`` gave the pass start priority over the
  close (``ended_q`` cleared), and its late job end was 0 because the full
  batches still counted, so neither the starting pass nor a late job end
  took the end. ``end_pending_q`` of the feature slice then stayed 1 and
  held the sequencer's ready for a job-start document and for a model's
  first beat at 0 until a reset. The mend gives a close in a pass-start
  cycle as a late job end, and the collector's pass-start branch takes a
  late job end of the same cycle into the pass's job-end flag.
- A ``NEXT_TAG`` write taken in the cycle in which a document started gave
  that document the written tag, but ``register_port`` loaded the written
  value over the document's count, so ``NEXT_TAG`` stayed one below the next
  tag. The mend counts the document from the written value.
- ``STATUS.LOADING`` came from the model slice's combinational state, one
  cycle ahead of ``MODEL_VALID`` and ``IDLE``, so one read could give
  0x00000007 at a model's first beat and 0x00000000 at its last. The mend
  registers ``LOADING`` once more.

Tests
-----

The testbench patch adds the cases to three existing runs, since sign-off
allows twelve. ``handover`` sweeps the flush from 1 to 11 cycles after the
last beat of an 80-document job and from 8 to 16 cycles after the release
of a held drain (a 160-document job), and runs the reported case on the
64-tree reference workload, each followed by a one-document job and a model
that must be taken within a bound. ``write_dropped`` sweeps the ``NEXT_TAG``
write from 4 cycles before to 5 cycles after a first beat, reads the
register back and checks ``WRITE_DROPPED`` and the next tag. ``models``
reads ``STATUS`` from 6 cycles before to 6 cycles after a model's first and
last beats. The three runs take about 2 to 3.5 s each in the simulator.

On the patched testbench with the RTL of release 1.5 (the three mended
files swapped back), each run fails by its own check:

::

   ERROR cycle 33723: tag 0x000002f7 has tlast 0, expected 1
   ERROR cycle 35724: no job taken in 2000 cycles after a flush with reg_req in t + 6, t the last beat of a full pass
   ERROR cycle 79217: no job taken in 2000 cycles after a flush with reg_req in r + 12, r the release of 24 held scores
   ERROR cycle 129043: no job taken in 20000 cycles after a flush with reg_req in s - 5, s the first pass's last score
   ERROR cycle 5917: STATUS read with reg_req in c and a model's first beat in c + 2 is 0x00000007, expected 0x00000003 or 0x00000004
   ERROR cycle 7647: STATUS read with reg_req in c and a model's last beat in c + 2 is 0x00000000, expected 0x00000004 or 0x00000003
   ERROR cycle 24437: a NEXT_TAG write of 0x0a001234 over 0x05000500 with reg_req in c, reg_ack in c + 4 and a first beat in c + 1 gave the document tag 0x0a001234, then NEXT_TAG 0x0a001234 with WRITE_DROPPED 0

With the mend all three runs pass on both releases, and the sweeps of the
flush and of ``NEXT_TAG`` hit the failing offsets that the unmended RTL
shows (``t + 6``, ``r + 12``, ``c + 1``).

Layout runs
-----------

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - release 1.5.1, top 1, release 1.5's settings
     - The clock check failed on clock slew: 88.1 ps at SS at the gates of
       stores 0 and 1 (limit 60 ps). Their two gates had joined a level-1
       net of the ``feed`` tree, 101.7 um of wire from a ``BUFx8`` to four
       leaf buffers and the two gates. In release 1.5 the nearest leaf to
       that pair sat on a short net.
   * - release 1.5.1, top 2, a buffer per store pair, kept
     - Each pair's gates share one ``BUFx8`` SLVT buffer in their channel,
       as in release 1.6. Clock slew 40.7 ps, skew 82.0 ps, and the layout
       tool's setup +33.5 ps.
   * - release 1.6.1, top 1, release 1.6's settings, kept
     - Every check passes. Skew 92.0 ps (setup) and 87.2 ps (hold).

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5
     - release 1.5.1
     - release 1.6
     - release 1.6.1
   * - top setup at SS, ``reg_ack``
     - +39.8 ps
     - +33.5 ps
     - +41.8 ps
     - +40.4 ps
   * - top setup at SS, internal
     -
     - +85.9 ps
     - +29.1 ps
     - +31.2 ps
   * - top hold at FF
     - +20.5 ps
     - +19.8 ps
     - +15.1 ps
     - +18.1 ps
   * - port skew at SS
     - 44.9 ps
     - 43.4 ps
     - 40.3 ps
     - 33.5 ps
   * - power at TT on the workload
     - 237.7 mW
     - 237.7 mW
     - 255.3 mW
     - 255.6 mW
   * - IR drop, VDD and VSS
     - 0.71%, 0.76%
     - 0.71%, 0.88%
     - 0.75%, 0.66%
     - 0.75%, 0.62%
   * - top cells, synthesized
     - 16,755
     - 17,075
     - 17,023
     - 17,093
   * - mutants, all and control
     - 29, 18
     - 29, 18
     - 29, 18
     - 29, 18
   * - line and branch coverage
     - 100%, 99.51%
     - 100%, 99.52%
     - 100%, 99.52%
     - 100%, 99.52%

Project checks (``make power-checks`` and ``make large-checks``):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5.1
     - release 1.6.1
   * - flat setup at SS, worst and at a cluster port
     - +33.5 ps; +305.7 ps
     - +30.9 ps; +315.9 ps
   * - flat hold at FF, worst and at a cluster port
     - +12.1 ps; +34.8 ps
     - +12.4 ps; +34.5 ps
   * - flat hold at SS, worst and at a cluster port
     - +28.2 ps; +86.7 ps
     - +32.9 ps; +103.3 ps
   * - insertion, latest clock pin
     - 360.8 ps
     - 405.6 ps
   * - skew, setup and hold
     - 82.0 ps, 80.4 ps
     - 92.0 ps, 87.2 ps
   * - clock slew
     - 40.7 ps
     - 41.6 ps
   * - register port, clock pin to output
     - 108.8 ps
     - 112.3 ps
   * - latest port register clock, SS and FF
     - 341.0 ps, 218.6 ps
     - 350.0 ps, 250.7 ps
   * - SLVT share, top
     - 4.0%
     - 6.2%

The input hold windows stand (360 ps at SS, and 230 ps at FF for release
1.5.1 and 260 ps for release 1.6.1). ``runs/large_flat_ports.csv`` holds
release 1.6.1's per-port table, with the hold at SS in its ``hold_ss``
columns.

Flat hold at SS
---------------

The flat check ran hold only in its FF sessions and setup only in its SS
sessions. Each SS session now reports both sides for every cluster port,
and the check fails where hold at SS misses in any mode or context. Its
bad case (``make flat-timing-bad``, 300 ps of hold uncertainty on the
placed views of release 1.5.1) fails as it must:

::

   FAIL flat hold func SS: worst -276.3 ps, total -6341952.4 ps, clocks ideal
   FAIL func u_cluster_sw ports hold SS: worst -251.4 ps at scan_in[0]
   FAIL shift u_cluster_ne ports hold SS: worst -180.2 ps at fw_data[58]
   flat timing failed its bad case, as expected
