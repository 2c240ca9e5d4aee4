Store bank gate bench (release 1.6)
===================================

The large-model derivative's ``model_store`` holds eight
``fakeram7_2048x39`` in two banks, with trees 0 to 63 in bank 0 and trees
64 to 127 in bank 1. Each macro keeps release 1.5's ``store_memory`` wrapper
and its clock gate, and both take the port enable of the macro's own bank,
so an access clocks four macros and leaves the other bank's four still. A
read carries its bank bit through the port and array stages to a 2:1
multiplexer for each record position ahead of the raw capture. The
wrappers' assertions compare each gate with its own enable, so a gate that
follows the wrong bank, or a select taken from the wrong stage, passes them.
``tests/power/store_bank_tb.sv`` checks the store as a unit, on the
derivative's copy of the sources (``build/large/src`` after ``make
large-sources``) with the kit's macro and clock gate models.

Checks
------

The bench predicts every access from its own stimulus. A beat taken at edge
``e`` reaches the macros at ``e + 3`` and a read at ``e + 1``. A reset edge
cancels the accesses due in the three edges after it. Each macro's gated
clock is counted at every edge after the first reset edge and compared with
that prediction.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - check
     - rule
   * - ``read``
     - every broadcast or single read returns the decoded record last written
       to that bank and word, with no corrected or detected error, and with its
       group, last, slot and owner bits
   * - ``clock``
     - at an edge with an access, each macro pulses once if the access is to
       its own bank and not at all otherwise, for loads and reads alike
   * - ``idle``
     - at an edge with no access and no shift, no macro pulses, and no gated
       clock edge is unknown
   * - ``reset``
     - after every reset edge each macro's clock enable is 0
   * - ``shift``
     - with ``scan_en`` at 1 every macro pulses at every edge, and no macro
       sees ``ce_in`` at 1 at such an edge

Loads and reads never overlap, as in the top. A read starts only when the
store's ``idle`` output is 1 and ``write_hold`` holds the loads back, which
is what the sequencer does. The traffic, in this order:

* reset, idle cycles and a shift stretch with no traffic
* beats 1,920 to 2,175 (trees 60 to 67) back to back, so beat 2,048 is
  written in the edge after beat 2,047 (the bench stops if it is not)
* fourteen whole trees of both banks in random order, with random gaps and
  ``write_hold`` stalls
* 128 single beats to alternating banks, one in eight of them dropped
* every loaded tree broadcast in random order, a third of them back to back
  with the previous one, so adjacent reads switch banks
* 256 single reads of written words of either bank, mostly adjacent
* 16 loads and 16 reads of written words in shift, then the 16 loaded words
  read back after shift, unchanged
* six bank 0 trees loaded again over the words that bank 1 holds for trees
  64 to 67, 124 and 125, then all twelve trees broadcast
* a reset in a bank 1 load with beats in flight, then that tree loaded and
  broadcast, and tree 63 broadcast

Inputs that the store ignores in a cycle (the read address without
``read_valid``, the beat without ``beat_valid``) are random.

Run
---

The run below was made at commit 7b6e749 on CPU 14, from the copy of
``build/large/src`` that ``make large-sources`` gave at that commit, with
its outputs in ``build/sim_large/store_bank``:

.. code-block:: text

   make -f Makefile -f flow/store_bank_checks.mk SIM_CPUS=14 store-bank-sim store-bank-sim-bad

.. code-block:: text

   cycles: 2913, edges checked 2912, in shift 47, records checked 1424, in shift 16, bank changes between adjacent accesses 251
   bank 0: 1378 accesses (632 writes, 746 reads), 47 shift edges, pulses by position 1425 1425 1425 1425, 16 accesses blocked in shift
   bank 1: 1090 accesses (412 writes, 678 reads), 47 shift edges, pulses by position 1137 1137 1137 1137, 16 accesses blocked in shift
   failures: read 0, clock 0, idle 0, reset 0, shift 0
   store bank bench good: passed in 113 ms

.. list-table:: good run, 2,913 cycles
   :header-rows: 1
   :widths: 16 14 14 14 14 28

   * - bank
     - writes
     - reads
     - shift edges
     - pulses of each macro
     - accesses blocked in shift
   * - 0
     - 632
     - 746
     - 47
     - 1,425
     - 16
   * - 1
     - 412
     - 678
     - 47
     - 1,137
     - 16

Each macro's pulses are its bank's accesses plus the shift edges, and no
store assertion fired. Both targets together took 1.8 s of wall time, each
simulator run between 61 and 113 ms.

Bad cases
---------

Each bad case is a patch in ``tests/cases/store_bank_bad/``, applied to a
fresh copy of the store's five sources in its own folder. The target
requires the run to fail, the bench's failing checks to be exactly those
listed, and the store's assertions that fired to be exactly those listed.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - case
     - change
     - failing checks (count), assertions
   * - ``bank_one_gate_open``
     - bank 1's clock enable is the port enable of either bank, its array
       enable stays its own
     - ``clock`` (5,512), none
   * - ``bank_one_enable_open``
     - bank 1's port enable register loses the bank term
     - ``clock`` (5,512) and ``read`` (375), none
   * - ``select_port_stage``
     - the read multiplexer selects by ``port_bank_q``
     - ``read`` (169), none
   * - ``select_stuck_low``
     - the read multiplexer always selects bank 0
     - ``read`` (678), none
   * - ``enables_unreset``
     - ``port_enable_q`` loses its reset
     - ``idle`` (40) and ``reset`` (40), none
   * - ``gate_without_scan``
     - the gate's ``SE`` is tied to 0
     - ``shift`` (248), none
   * - ``shift_reaches_array``
     - the array enable is no longer held low in shift
     - ``shift`` (128), none
   * - ``gate_open``
     - the gate passes every edge
     - ``clock`` (9,872) and ``idle`` (3,176), ``a_clock_enabled`` at all
       eight memories (13,048)

The first failing line of each expected check:

.. code-block:: text

   bank_one_gate_open    FAIL clock: position 0 bank 1 clock pulse count 1, expected 0, unknown 0, at a bank 0 access, edge 27
   bank_one_enable_open  FAIL clock: position 0 bank 1 clock pulse count 1, expected 0, unknown 0, at a bank 0 access, edge 27
                         FAIL read: bank 1 tree 64 beat 0 read a3fc9b3e4177d3dda3de20c1458e6293 (corrected 0000, detected 0000), expected 852da2944add794820103e57713f5bf1, edge 1060
   select_port_stage     FAIL read: bank 0 tree 17 beat 31 read xxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxx (corrected xxxx, detected xxxx), expected e50783db7d1a77f2f3146cfcb26885fd, edge 990
   select_stuck_low      FAIL read: bank 1 tree 127 beat 0 read e50783db7d1a77f2f3146cfcb26885fd (corrected 0000, detected 0000), expected 303e4f630f9e7a141b9d2f7414b1d3c9, edge 991
   enables_unreset       FAIL idle: position 0 bank 0 clock pulse count 0, expected 0, unknown 1, with no access, edge 1
                         FAIL reset: position 0 bank 0 clock enable x after a reset edge, edge 0
   gate_without_scan     FAIL shift: position 0 bank 0 clock pulse count 0, expected 1, unknown 0, in shift, edge 14
   shift_reaches_array   FAIL shift: position 0 bank 0 array enabled at a shift edge, edge 2046
   gate_open             FAIL clock: position 0 bank 1 clock pulse count 1, expected 0, unknown 0, at a bank 0 access, edge 27
                         FAIL idle: position 0 bank 0 clock pulse count 1, expected 0, unknown 0, with no access, edge 1

The first four cases pass every assertion of the wrappers, because each
wrapper's clock enable still covers its own array enable. Only the bench's
edge count and record checks see them. ``select_port_stage`` fails at the
last word of a broadcast where the next cycle's read address names the
other bank, and at single reads next to a read of the other bank. The
bench shows only the first ten failures of a check, but the run has 36
broadcasts, so at least 133 of its 169 failures are single reads.

The targets were also seen to fail, with a "cannot run" line, on a missing
bench, on a simulator that does not start, on a run cut short by the time
limit (``STORE_BANK_TIMEOUT``, 300 s), on a missing case patch and on a
patch that does not apply. With a bad copy given as the good sources the
good run failed, and with a wrong expected check the bad case failed.

Findings and limits
-------------------

The store's RTL agreed with the specification in every check, and no case
had to be listed as a miss.

The following were not checked:

* The bank bits' reset. A read always sets them before they are used, so an
  unreset bank bit would not fail the bench.
* The latency from a read to ``out_valid``. Records are compared in order
  only.
* ``ECC_INJECT`` and errors in either bank. The injection value is held at 0.
* The netlists. The run is RTL only, and in RTL shift does not move the
  scan chain, so only the gates and the array enables are checked in shift.
* Other draws. The bench runs one fixed draw of its random stimulus.
