Reset port gates on their own clock
===================================

Cause
-----

A review of the plan showed that ``cu_ready``, ``bin_ready`` and ``bs_tvalid`` were gated combinationally by the
reset pins. An ``out_rst_n`` asserted in the last 760 ps of a ``core_clk`` cycle lowered ``bin_ready`` too late for
the sender's setup time, so some of the sender's flops could see ready high and others low. Zero-delay simulation
could not show it, and the bench's only check was that the three outputs were low 1 ps after assertion.

Fix
---

The reset control now synchronizes the assertion as well as the release (specification, section Clocks, resets
and modes). Each pin is caught by a ``cabac_reset_sync`` in each domain, passes a ``cabac_sync`` to a port gate,
and the domain's reset register follows the gate one cycle later. A reset must now last 16 ``core_clk`` cycles. The
bench and the shared-path unit test check that each handshake output changes only at an edge of its own clock,
closes after the second or third edge and is closed before its domain's reset. Both fail on the earlier reset
control, the bench with::

   ERROR at 1964.801 ns: cu_ready 0 bin_ready 0 changed 156 ps after the last rising edge of core_clk

Result
------

``make signoff`` at f1d24b0 (RTL change edda3cf) rebuilt the layout from synthesis and ran the whole sign-off.
Every check passed except ir, which stays open, and record, whose pending row was stale. The run wrote the first
``runs/signoff.csv``. ``bin_ready`` now starts at the port gate's flop::

   PASS  slack        39 of 39 items passed
     output_setup/func/SS  0.16768 ns, u_reset_control.u_core_gate.data_out$_DFF_P_/QN to bin_ready
     recovery/func/SS      1.0684 ns, out_rst_n to u_reset_control.u_out_from_out.stages[0]$_DFF_PN1_/SETN
   OPEN  ir           0 of 2 items passed
     fail drop/VDD: 3.7995 % (at most 3), 23.9 mV at gen_lanes[3].u_lane.u_byte_fifo.u_buffer.u_macro
     fail drop/VSS: 4.0456 % (at most 3), 25.5 mV at gen_lanes[1].u_lane.u_byte_fifo.u_buffer.u_macro

==========================================  ==============================  ==============================
Figure                                      Whole run at 99dbdd0            Whole run at f1d24b0
==========================================  ==============================  ==============================
Setup, ``func``, SS                         +130.7 ps                       +103.3 ps
Hold, ``func``, FF                          +9.1 ps                         +8.7 ps
Shift setup, SS                             +4.48 ns                        +4.55 ns
Synthesized cells                           45,208                          45,144
Placed cells                                56,027                          55,560
Clock slew at TT, skew                      27.3 ps, 35.0 ps                34.5 ps, 44.7 ps
Static IR drop, VDD and VSS                 3.81%, 4.04%                    3.80%, 4.05%
Power on the workload                       141.9 mW                        141.6 mW
Mutants, all and control                    28 of 30, 19 of 20              29 of 30, 19 of 20
Lane 1 in the north half                    88.6%                           99.3%
==========================================  ==============================  ==============================

The worst setup path is still the bin link's pin to its first flop (``bin_data[43]``). The placement moved with
the new netlist, and lane 1's logic now lies 99.3% in the north half, so the floorplan check's lane-halves item
passes and its pending row was removed. The scan shift simulation (8 chains, 12,007 flops) and the four-state
reset check passed. The two mutants that survive are a clock inversion at a bin buffer macro's write clock and
an inverted term of the byte packer's output handshake.

Not seen: the zero-delay simulations never make a synchronizer metastable, so a port closing after the third
edge rather than the second was accepted by the checks but never occurred.
