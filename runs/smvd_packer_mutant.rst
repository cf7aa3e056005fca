Byte packer mutant of the symmetric-MVD level
=============================================

Sign-off's mutants check on ``cabac_lp_smvd`` passed with one survivor, which the same check kills on
``cabac_lp``::

   survivor 90 (control): build/smvd/src/rtl/cabac_byte_packer.sv:93: '!fifo_valid' inverted, in the logic of
   gen_lanes[2].u_lane.u_packer.output_free

Cause
-----

The byte packer probe (``tb/packer_fault_probe.py``) puts the same fault into one lane at a time and runs a
design's twelve runs. The probe is part of the locked testbench and does not run as it stands: it calls the bench
runner with older arguments, and makes no log folders for runs that name their cases folder. A copy with those two
repairs, kept outside the repository, was run on the level's design for the figures of this record. Only the
slices run can catch the fault, and at its seed (2) it caught lanes 0, 1 and 3 at words 168, 147 and 164 and missed lane 2::

   lane 2: caught by 0 of 12 runs
   probe FAIL: the fault goes uncaught in lanes [2]

The faulty packer loses a word only when the byte FIFO takes its 64th word in the cycle before a one-byte last word
is loaded, and the output then frees no slot of that lane until the next slice's first word is complete. Under the
slices run's 1% ``bs_tready`` that leaves about 13 core cycles. The symmetric CUs shorten the B rows of lane 0 (155
to 140 bytes) and lane 2 (242 to 225 bytes), so lane 2's row-6 word closed at core cycle 52,813 instead of 52,826.
At seed 2 ``bs_tready`` rose three times within nine ``out_clk`` cycles (61,630, 61,637 and 61,645 ns), and the
round robin between lanes 1 and 2 gave lane 2 the first and the third. In the level's case the first freed the
slot for the close and the third took the waiting word 13 cycles later, two cycles before the new slice's first word
was complete. In the released case the close came with the third, and the word then waited 222 cycles.

Over seeds 1 to 40 the level's case missed lane 2 at seed 2 and lane 0 at seeds 8 and 21, where the released case
caught every lane on all 40.

The workload's stall run cannot stand in. It stops after 1,200 output words, when no lane has ended a substream
(lane 0 had sent 628 of its 2,414 words in three rows), and its bursts of up to 400 cycles free many slots of a lane
at once. Its case must also come back as the released bytes with the SMVD bits clear.

Fix
---

``eco/smvd/cases.patch`` adds four P rows (10 to 13) to the level's ``slices`` case, in the same pattern as rows 5
to 9. Lanes 2, 3 and 0 now end a second substream in a waiting one-byte word, and lane 1, whose row-5 word has the
output to itself, a third. With the SMVD bits clear the generator keeps the six released P rows, so
``make smvd-cases`` still finds all ten cases written that way equal to the released bytes. The case grows from 50
to 70 CTUs (1,038 to 1,662 CU words, 994 to 1,741 output words), and the slices run from 4.5 s to 6.4 s. A model
test requires the waiting words of every lane by row, and it fails on the released six-row case::

   AssertionError: {0: [8], 1: [5, 9], 2: [6], 3: [7]} != {0: [8, 12], 1: [5, 9, 13], 2: [6, 10], 3: [7, 11]}


Results
-------

=========================================  =================================  =================================
Check                                      Before                             After
=========================================  =================================  =================================
Probe, slices run at seed 2                lanes 0, 1, 3 caught, lane 2       every lane caught, lane 2 at
                                           missed                             word 352 (row 10)
Probe, slices run on seeds 1 to 40         157 of 160 lane runs caught        160 of 160 (``--every`` passes)
``make smvd-bench``                        12 of 12 pass                      12 of 12 pass, 5,264 cycles a CTU
``make smvd-model-test``                   124 tests pass                     125 tests pass
Sign-off mutants, control draw             survivor 90                        20 of 20 caught
=========================================  =================================  =================================

The sign-off run (``--only mutants``) now reports::

   PASS  mutants      2 of 2 items passed, 188 s
   all: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
   control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   90,control,caught,"case=slices,ready=random,ready_percent=1,cu_gaps=60,expect_late_init,seed=2,cases=cases"

``make smvd-cases``, ``make smvd-cases-test``, ``make smvd-apply-test`` and ``make smvd-bench-release`` pass.
In the 40-seed run lane 1's row-5 word was caught on 22 seeds, row 9 on 17 and row 13 on the last. The kill still
rests on the output's random draws, so a later change that moves the rows again must be checked with the sign-off's
mutants check, and the probe's 40-seed figures above cannot be rebuilt from the repository. The whole level's
sign-off was not run on the new case.
