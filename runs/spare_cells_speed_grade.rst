Speed grade with spare cells
============================

The speed grade ``cabac_1ghz`` was built again from its unchanged synthesis with the spare cells of the
specification (section Spare cells) and signed off once more, before any change was taken on it. Every figure
below comes from the layout of ``make FLOW_LEVEL=cabac_1ghz flow-final`` at 3527a81 on 8 threads, which a second
build reproduced byte for byte (same DEF and netlist), and from its sign-off runs.

Spares
------

The flow put 97 groups into the layout: 66 in the 20 um tiles of the core and 7, 8, 7 and 9 in the 10 um tiles
over the binarizer and configuration registers of lanes 0 to 3::

   spare cells: lane 0 binarizer and configuration, 548 registers, box (6.13 64.77) (75.67 78.24) um, 7 tiles
   spare cells: lane 1 binarizer and configuration, 548 registers, box (118.01 68.83) (139.94 109.40) um, 8 tiles
   spare cells: 97 groups (66 general, 31 over the lanes), one flop and one tie cell each
   scan stitch: chain 0 on core_clk, 1618 flops, scan_out inverted no
   spare cells: 873 gates in 97 groups, dont_touch

The spare report (``eco/metal/spare_report.py --base``) reads the routed DEF::

   spare report: placed cells 58735: logic 57668, spares 970 and their 97 tie cells in 97 groups
   (62750 taps, fill and decap apart)

The floorplan check counts the spares in the starting utilization::

   check_floorplan: note 1067 spare cells, 118.8 um2, counted in the starting utilization
   check_floorplan: pass starting utilization 0.536 (synthesized cells, spares and macros over the core), at most
   0.560: PLACE_DENSITY 0.65 less 0.090 for taps, tree and repair

The scan shift simulation passes through all eight chains, 12,104 flops with the 97 spare flops
(``make FLOW_LEVEL=cabac_1ghz scan-shift`` on the routed database).

Sign-off
--------

The first sign-off run of a layout with spares failed two checks. The spare flops had been created with their
scan enable open, so ``structure`` found 97 undriven pins and ``constrained`` 97 unconstrained ends in both modes
(``spare_core_000_ff/SE`` and 96 more). The stitch connects only the scan input, and the scan swap had connected
the scan enable of every other flop at the floorplan. The spare flops now take ``scan_en`` where they are created,
and the scan enable tree then buffers them with the rest. Every other check of that run passed, equivalence and
the RTL check included, so the spare cells themselves needed no entry.

The second run, on the layout with the scan enable connected, passed every check but ``record``, whose wire length
of 369,750 um lay beyond 2% of the 362,076 um of release 1.1. The spares are a change of the layout, so the third
run recorded the new figures and ended in SIGNOFF PASS, 29 checks passed.

============================  ==================  =====================
Figure                        Release 1.1         With spares
============================  ==================  =====================
Setup at SS                   +8.4 ps             +12.1 ps
Hold at FF                    +6.7 ps             +3.4 ps
Placed cells                  57,451              58,713
Cell area                     8,776 um2           8,910 um2
Wire length                   362,076 um          369,753 um
Clock skew, slew              45.7 ps, 27.2 ps    37.7 ps, 27.4 ps
Port skew                     33.3 ps             28.6 ps
Power                         164.6 mW            164.9 mW
Static IR drop, VDD           2.11%               2.11%
Starting utilization          0.531               0.536
============================  ==================  =====================

The worst hold path now runs from ``cu_data[34]`` to its port register, +3.4 ps at FF. The next is +10.1 ps inside
lane 3. The CU link inputs are padded for hold to 8 ps at global route, and extraction reads them a few picoseconds
worse, as in release 1.1, where the worst CU input met by 6.7 ps. The margin that a top's flat timing may take
(specification, section Speed grade budgets) is therefore no longer left on this input, and the README lists it.

Not run
-------

The hand-off views and the barred-master count of the layout with spares were left to the release run.
