RTL check on the MVD sign registers
===================================

The sign-off RTL check compares the final netlist with the RTL register by register, from matching start states.
Until 9c0be91 the configuration set apart every register of the binarizer, coder, configuration and snapshot of
each lane under ``[[retimed]]`` (3,396 of 12,015 registers), on the belief that synthesis had simplified 276 of
them with facts that hold from reset on. These runs found which registers the check cannot pair, and why.

The layout was rebuilt at 2ae6253 by ``make flow-final FLOW_THREADS=4`` with the scripts unchanged. Synthesis gave
45,144 cells, as at fe68c48. A copy of the configuration without the ``[[retimed]]`` entry was then run with
``signoff run ... -j 4 --only rtl``:

.. code-block:: none

   FAIL  rtl          5 of 6 items passed, 1094 s
           fail registers: 273 of 12015 registers' next states differ from the RTL:
           gen_lanes[0].u_lane.u_binarizer.next_sign[0], gen_lanes[0].u_lane.u_binarizer.next_sign[1], ...

The check's list of points that it did not prove holds these groups, summed over the four lanes.

==================================================  ===========  =========
Registers                                           Different    Undecided
==================================================  ===========  =========
``u_binarizer.next_sign[1:0]``                      8            0
``u_binarizer.u_group_fifo.entries[*][3:0]``        250          6
``u_binarizer.u_group_fifo.head[3:0]``              15           1
``u_coder.range[7:4]``                              0            16
``u_coder.decision_addend[11:4]``                   0            32
``u_config.init_pre_state[5]`` (lane 0)             0            1
``u_snapshot.snapshot_complete`` (lanes 0, 1, 3)    0            3
==================================================  ===========  =========

The other 11,683 registers were proved. No register of the coder, configuration or snapshot differs, and the
group FIFO's count is proved. An undecided
point rests on the check's random runs and does not need an entry.

Cause
-----

Synthesis did not change these registers. The data input and the clock gate enable of lane 0's ``next_sign[0]``
and ``next_sign[1]`` in the final netlist were evaluated with the cells' Liberty functions for every value of the
registers that they read (65,536 and 131,072 cases). Both equal the RTL's ``prepared_sign`` and ``prepare``. For
the group FIFO, 16,000 random states of the 441 registers that lane 0's 208 word bits read were evaluated in the
same way and in the RTL under Verilator. The states were biased toward the MVD slots and short bypass runs, and
unreachable ones were kept. The next state agreed in every case. With the x and y signs swapped in a copy of the
RTL, the same comparison differed in bits 3:0 only, which are the bits that the check reports.

The check reads the RTL with Yosys's ``read_slang``, which flattens a one-bit unpacked array such as
``logic next_sign [2]`` into a vector with element 0 on the top bit. In Yosys, with only ``cu_data[107]`` set
(the sign of x in packet slot 0), after ``read_slang``, ``proc``, ``flatten`` and ``memory`` of the
binarizer and with its registers deleted so that their outputs are free:

.. code-block:: none

   sat -set packet_slot 2'b00 -set cu_data 126'h800000000000000000000000000 -show prepared_sign
   \prepared_sign                2         2                                      10

The netlist names element 0 ``next_sign[0]``, so the check pairs each lane's x sign with the RTL's y sign.
``current_sign`` copies ``next_sign`` and is flattened the same way, so its own next state pairs. The bypass run of
an MVD reads ``current_sign[component]`` into bits 3:0 of the group's payload, which is why those bits of every
FIFO word and of the head differ. ``active_mvp`` is written element by element, becomes a memory with one word an
element, and pairs.

Fix
---

``[[retimed]]`` now lists ``next_sign`` and ``current_sign``, 8 registers each, with the reasons above. The RTL is
unchanged. ``signoff run signoff/cabac.toml -j 4 --only rtl,equiv`` at 9c0be91 on the same layout:

.. code-block:: none

   PASS  equiv        6 of 6 items passed, 44 s
   PASS  rtl          6 of 6 items passed, 240 s
           registers: 12015 of 12015 registers' next states proved equal to the RTL

The earlier entry was run on the same layout for comparison:

.. code-block:: none

   PASS  rtl          7 of 7 items passed, 442 s
           note: not a full proof: 136 of 38848 compare points rest on 20000 random cycles
           (gen_lanes[0].u_lane.u_binarizer.u_group_fifo.entries[0][6], ...)

===============================  =======================  ==================  ======================
Figure                           Four units of each lane  No entry            Sign registers
===============================  =======================  ==================  ======================
Registers set apart              3,396                    0                   16
Verdict of the RTL check         PASS                     FAIL                PASS
Registers proved                 12,096 of 12,232         11,683 of 12,015    12,015 of 12,015
Points on random cycles          136                      none run            0
Run time                         442 s                    1,094 s             240 s
===============================  =======================  ==================  ======================

Retry on the release layout
---------------------------

The check was run again without the entries, to see whether the tool now pairs the sign registers. A copy of
``signoff/cabac.toml`` without the two ``[[retimed]]`` entries was run with signoff 1.6d on the frozen layout of the
release run at cb1a2f2 (``signoff run ... -j 4 --only rtl``):

.. code-block:: none

   FAIL  rtl          5 of 6 items passed, 927 s
           fail registers: 275 of 12015 registers' next states differ from the RTL:
           gen_lanes[0].u_lane.u_binarizer.next_sign[0], gen_lanes[0].u_lane.u_binarizer.next_sign[1], ...

The list of points that were not proved holds the same groups as the first run, summed over the four lanes.

==================================================  =========  =========  =========  =========
Registers                                           Different  Undecided  Different  Undecided
                                                    2ae6253    2ae6253    cb1a2f2    cb1a2f2
==================================================  =========  =========  =========  =========
``u_binarizer.next_sign[1:0]``                      8          0          8          0
``u_binarizer.u_group_fifo.entries[*][3:0]``        250        6          251        5
``u_binarizer.u_group_fifo.head[3:0]``              15         1          16         0
``u_coder.range[7:4]``                              0          16         0          16
``u_coder.decision_addend[11:4]``                   0          32         0          32
``u_config.init_pre_state``                         0          1          0          2
``u_snapshot.snapshot_complete``                    0          3          0          3
==================================================  =========  =========  =========  =========

The x and y signs still pair crosswise, and only bits 3:0 of the group FIFO differ, so the cause above still
holds. The reports of the release run and of the first runs of this record name signoff 1.6d as well, so the tool
has not changed since the diagnosis. Both ``[[retimed]]`` entries stay in ``signoff/cabac.toml`` and ``signoff/cabac_eco.toml``.
The ECO's configuration was not retried, since its netlist keeps the frozen design's registers.

Not checked
-----------

Only the rtl and equiv groups were run, not the whole sign-off, and the project's equivalence job was not rerun. The
netlist evaluation and the Verilator comparison above were one-off diagnoses made outside the repository. They
covered lane 0 only, and the FIFO comparison is a random sample, not a proof. The check's own proof covers all
four lanes. The run times were taken on a shared machine and vary with its load.
