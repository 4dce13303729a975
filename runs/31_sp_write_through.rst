=====================================================================
Run 31: single-port row store after a stream error, SP-1.1 again
=====================================================================

The row store of the single-port derivative (release SP-1.1) failed its bank
assertions on a legal reaction to a protocol error. This run mends the
assertions, adds a run to the derivative's own vector set that makes the
case, and signs SP-1.1 off again. Only assertions changed, so the synthesized
netlist and the layout are those of run 30. The code commit is e8ec9f1, after
the reference model's commit 2836c82.

Fault
=====

In the last slot of a frame (live row H-1 alone, golden stream idle), live
beat 64 arrives with ``desc_valid`` high (DESC, the tracker loses
synchronization), and live beat 65 arrives with a golden tile start beat
without descriptor, a golden row of one beat (DESC, ROW and PAIR). The row
store sees the columns 63, 64, 0, 66, 67 and on, since a golden beat carries
its own count. It takes the column-0 beat as a slot start and turns the
aligned rotation from 0 to 1, so beat 66 reads its centre bank, bank 0, at
its edge 5, which is edge 7 of beat 64, whose word is written to bank 0 as
the writer of rotation 0. ``bank_read_or_write`` and ``row_reads_made``
failed in every lane.

A read at edge 5 meets only the write at edge 7 of the beat two cycles
earlier, and only when the beat in between turned the rotation, at the
centre bank, for a reading beat of column 2 or more. After a column-0 beat
that passes the tracker's checks both streams stand at column 0 or 1, so
such a pair needs an unsynchronized tracker or an error at the column-0 beat,
and the reading beat, the column-0 beat and the beat after are suppressed.
The kit's datasheet of ``RM_IHPSG13_1P_256x32_c2_bm_bist`` lists
``A_MEN``, ``A_REN`` and ``A_WEN`` high as a write-through: the word is
written and ``A_DOUT`` gives it. The bank therefore keeps the scheduled
words, and the wrong word in the centre read register reaches no enabled
output. The previous-golden banks cannot meet, since one pointer makes one
bank readable and the other writable at each edge. The specification gives
the argument in section 17.10.

Mend
====

The logic stays as it is. ``bank_read_or_write`` allows a read and a write
of one aligned bank at one edge only at the centre bank of the rotation at
edge 4, for a beat of column 2 or more whose beat before has column 0, and
fails on any other. ``row_reads_made`` takes the write column as the address
of a bank that is also written. Synthesis ignores assertions, and the new
netlist is byte-identical to run 30's (sha256 7a58331d...). No stage from
the floorplan to the ECO ran again, the GDS merge and the hand-off views ran
again on the unchanged database, and ``make check-sp`` found both sums of
blocks/kannur_gtd_sp/layout.sha256. No ECO or metal-change script was
written.

The reference model refused a scenario with a golden tile start beat inside
a live row while the tracker is lost. It now makes the checks of that beat,
as the interface's recovery rule says, and stays lost on the PAIR check. A
new unit test fails on the earlier model, and every committed vector file
stays as it was.

Tests
=====

``row_errors`` (tests/cases_sp, 10,908 cycles, run by the extra bench
``kannur_gtd_sp_turns_tb`` and by ``make sp-turns-sim``) holds three errors
in the last live row of a frame, each followed by ERROR reads with
write-one-to-clear and a frame of two checked tiles: the input above, a
golden row that starts with live beat 120 and stops after one beat (PAIR),
and golden tile start beats without descriptor with live beats 200 and 201
(DESC, ROW and PAIR at each). In the simulator:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - RTL
     - ``row_errors``
   * - b6133b4 (run 30's assertions)
     - Fails: ``bank_read_or_write`` and ``row_reads_made`` in all four
       lanes at 11,046.875 ns (pixel cycle 1767, edge 5 of live beat 66 of
       the first error) and at 32,590.625 ns (the second error); the
       outputs compared all match
   * - e8ec9f1
     - Passes: 10,140 output cycles compared, 12 register reads, no
       assertion failed
   * - e8ec9f1 with ``rotate = slot_start`` (planted fault
       ``second_start_rotates``)
     - Fails: ``bank_read_or_write`` in all four lanes at 54,290.625 ns, the
       second of the two column-0 beats of the third error

With that planted fault the twelve runs of the generated bench and
``row_turns`` still pass, so ``row_errors`` is the first run that covers the
rule for a second column-0 beat (specification, section 17.9). The sign-off
configuration plants the fault and runs both runs of the set in its extra
bench. On e8ec9f1 the twelve generated-bench runs, ``row_turns``,
``make check-sp-assertions`` (nine faults and the clean copy) and the
row-turn fault (``row_turns`` fails on 30 output cycles, ``workload`` and
``frame_edges`` fail, ``row_gaps`` passes) ran in the simulator. The
row-store fault that reads the aligned rows one column early now fails
``bank_read_or_write`` and ``row_read_follows_beat``, no longer
``row_reads_made``.

Sign-off
========

On the working build, ``make signoff-sp`` (four flow threads) ended with
exit 0: SIGNOFF PASS for ``kannur_gtd_sp`` with 32 checks (frozen and levels
not applicable), the faults check with 7 planted faults, the record check
with all 17 figures as recorded, every project routed check, the
self-tests, the generated-bench check, the assertion faults, both runs of
the extra bench and check-sp (both sums OK). ``signoff run
signoff/kannur_gtd_sp.toml --release`` beside it gave SIGNOFF PASS with 32
checks. Every figure equals run 30's:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Sign-off figure
     - SP-1.1, runs 30 and 31
   * - Setup, slow corner
     - +0.143 ns (0.14259)
   * - Hold, fast corner
     - +0.092 ns (0.092314)
   * - Workload power
     - 176.23 mW
   * - Synthesized cells
     - 59,638
   * - Mutants, all and control
     - 29 of 30 and 19 of 20 with both benches (28 and 18 with the
       generated bench alone), survivors 10 and 109

A clean clone of e8ec9f1 beside the locked files, with an empty build folder
(under ``/var/cache``) and an empty HOME, rebuilt the block from synthesis at
four flow threads. Its synthesized netlist has run 30's sum, and ``make
signoff-sp`` ended with exit 0 in 1,293 s: SIGNOFF PASS with 32 checks
(lock, faults with 7 planted faults and record among them), every project
routed check, the self-tests, the generated-bench check, the assertion
faults, both runs of the extra bench and check-sp (both sums OK).
``signoff run signoff/kannur_gtd_sp.toml --release`` on the clean clone gave
SIGNOFF PASS with 32 checks in 702 s. The excerpt of the sign-off command's summary lines is
runs/signoff_excerpt_sp.txt.

The layout's GDS is byte-identical to the one that the kit's extra rules
checked in run 30 (56 density markers and nothing else), so those rules
were not run again.

CI
==

``.ci/run`` on a clean clone of e2c7dcf with an empty HOME passed in 582 s,
with the single-port step running both runs of the extra bench and the three
blocks built to their final layouts. Its six layout files have the recorded
sums (releases/1.5/layout.sha256, blocks/kannur_gtd_2l/layout.sha256 and
blocks/kannur_gtd_sp/layout.sha256: all OK). It passed again in 599 s on a
clean clone of ed8f188, after the vector generator's ERROR-clearing helper
became shared (every vector file unchanged), with the same sums, and in
581 s on a clean clone of 82f1907, whose ``make sp-turns-sim`` runs the
extra bench through the sign-off bench's loop (``bench-sim``), again with
the same sums. After that change both planted faults of the extra bench
still failed it, and the sign-off command's faults check passed 7 of 7.

What failed or went unchecked
=============================

* The reference model leaves the live row of an error unchecked, so the
  suppressed outputs of the three host rows are not compared. That the
  write-through's word reaches no enabled output rests on the argument of
  section 17.10 and on the checked tiles after each recovery.
* The SRAM model's timing checks print hold warnings in both runs of the
  extra bench at zero delay (about 800 each), as ``row_turns`` did before;
  they fail nothing and were not studied.
* Releases 1.5 and 2L-1.1 do not contain the row store and were not
  signed off again. CI builds both and compares their sums.
