mvd_l1_zero_flag cases
======================

The level ``cabac_1ghz_metal_eco`` adds ``mvd_l1_zero_flag`` (specification, section Metal-only change). Its design
file can hold no more than the twelve bench runs that sign-off accepts, so the flag's cases go into patched copies
of four existing folders, which the patched generator writes. Every figure below comes from one run of each target
at 9b78d10, from an empty ``build/metal_eco``.

Cases
-----

The flag's cases keep the released content and change only the flag. The patched generator draws the same random
decisions as before and leaves out list 1's differences of each bi-predicted CU while the flag is set, so the
random stream, the CUs and the bin words stay as they were. Written with ``--mvd-l1-zero-clear``, all ten cases
came out byte for byte as the released folders, and the eleven folders without the flag's cases are exact copies::

   patched slices: bin.hex, cu.hex, expect.hex, meta.hex differ from the released folder
   patched snapshot: identical to the released folder
   clear slices: identical to the released folder
   compare_cases: 4 folders hold the flag's cases, the other 11 are the released ones, and all 10 cases written
   with the flag clear are the released bytes

The generator checked order rules 1 to 3 on each patched folder and streamed it through the cycle estimate. Every
lane keeps its bin fields in the same order. Each dropped MVD packet moves the later CU words up, so the ``dep``
values change, and in the need-ordered folders the interleave of the lanes moves with them. In lane 2 of
``mvd_syntax`` one word boundary also moves, because fewer MVD packets change where rule 3's limit of four CU queue
entries splits a word.

============  ===================  ===================  ==========================
Folder        CU words             Output words         Estimate, cycles
============  ===================  ===================  ==========================
mvd_syntax    2,070 to 2,059       1,297 to 1,278       27,436 to 27,296
slices        1,040 to 1,038       998 to 995           19,941 to 19,886
short_a       166 to 164           58 to 54             3,313 to 3,298
short_b       86 to 85             38 to 38             2,625 to 2,606
============  ===================  ===================  ==========================

The patched model's 109 tests pass over the patched folders, the 89 released tests among them. They decode every
substream of every folder back to its decisions and differences. Four faults put by hand into a scratch copy of the
patched model, and not kept, each failed tests: the lane counting MVD packets without the flag, the rule checker
doing the same, the streaming estimate not taking the flag from a settings packet at a marker, and the test decoder
reading list 1's differences under the flag.

Released RTL on the patched folders
-----------------------------------

``make metal-eco-bench-release`` runs the released RTL, at the 1 GHz design's period, on the patched copy. All six
runs of the patched folders fail and the six others pass. The ``mvd_syntax`` and ``slices`` runs fail on the first
word after a bi-predicted CU with the flag set, where the released lane codes list 1's differences as well::

   ERROR at 2729.072 ns: lane 0 word 5 (expect.hex line 6): got data 7b26f112386d8ff8 keep ff last 0, expected data 5f6be712386d8ff8 keep ff last 0
   ERROR at 7200.488 ns: lane 2 word 6 (expect.hex line 48): got data 8ddcfcffff3eeba5 keep ff last 0, expected data 1bb9f9fffffbeda5 keep ff last 0

The four reset runs send all of ``short_b`` after the reset. Lanes 0 to 2 then give every expected word, lane 1's
bi-predicted CU with the flag clear included, but lane 3 stops after 6 of its 11 words at the six-parameter PRED_BI
CU that carries one MVD packet, and the watchdog ends the run::

   ERROR: no transfer on any port for 20000 core cycles: core cycle 24656, CU words 85/85, bin words 214/214, output words 33/38, lane 0 13/13, lane 1 8/8, lane 2 6/6, lane 3 6/11

================================================  ===========  ====================
Run                                               Result       Time
================================================  ===========  ====================
case=slices,...,seed=2                            fails        0.3 s
case=mvd_syntax,ready=stall,seed=4                fails        0.2 s
case=short_a, four reset runs                     each fails   0.2 to 0.3 s
case=workload, both runs                          pass         2.1 s and 1.1 s
cu_layout, snapshot, random_order, shared_word    pass         0.1 to 0.3 s each
================================================  ===========  ====================

Targets
-------

=============================  ============  ================================================================
Target                         Time          Result
=============================  ============  ================================================================
``metal-eco-model``            0.2 s         both patches apply with no offset or fuzz
``metal-eco-apply-test``       0.6 s         a model shifted by a line and one with a changed line are refused
``metal-eco-cases``            19.7 s        as above
``metal-eco-cases-test``       18.9 s        all three planted faults reported
``metal-eco-model-test``       32.9 s        109 tests pass, 16.0 s of it in the tests
``metal-eco-bench-release``    33.4 s        6 runs fail and 6 pass as required, two bench builds included
``model-test``, released       19.3 s        89 tests pass
``cases-check``, released      22.5 s        the generator reproduces ``tests/cases``
=============================  ============  ================================================================

The times of the last four targets include ``metal-eco-cases``, on which they depend.

Not checked
-----------

No patched RTL was run, so nothing here shows that the patched runs pass or how long they take. The twelve runs of
the released folders took 8.4 s in all on the released RTL at the 1 GHz period, and the patched folders stream
0.2% to 0.7% faster in the estimate, so the patched runs should stay near that figure (an estimate). The ``slices``
run's ``+expect_late_init`` count and its waiting last words, and the packer probe, depend on the RTL's timing and
were not checked on the patched folders.

The cases have these limits, because the flag's cases may change nothing but the flag:

* In ``short_a`` the first bi-predicted CU with the flag set has its marker at bin word 146 of 288, and the estimate
  takes it at word 152. The four reset runs assert their reset after 95, 118, 120 and 126 bin words (seeds 8, 5, 6
  and 9), so no flagged CU of ``short_a`` is coded before the reset in any run. At the reset, lanes 0 and 1 hold the
  flag set in the estimate, lane 1 from word 93, just ahead of seed 8's reset.
* No lane's first CU after the reset is bi-predicted. The first bi-predicted CUs after it are lane 1's, coded with
  the flag cleared, and lane 3's, coded with it set.
* The only settings packet right ahead of a bi-predicted CU that sets the flag is lane 2's first after power-up, so
  the flag is 0 there from the reset, not from an earlier packet. Two packets right ahead of such a CU clear it.
* In ``slices`` the P settings of lanes 0 and 2 no longer reach a full CU queue (lane 0 finds a CU and one MVD
  packet, lane 2 two CU packets and one MVD packet), and the README of the copied folders still describes the
  released content.

The front-end unit tests in ``tests/unit/frontend`` use the released model and were not patched.
