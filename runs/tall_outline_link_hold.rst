Tall outline link input hold
============================

The link inputs of ``cabac_tall`` are padded for hold by a repair of their own, which takes out the general
repair's buffers on their paths and pads them again with SLVT buffers to ``PORT_HOLD_SLACK_MARGIN`` = 15 ps
(``flow/port_hold.tcl``), once after the tree and once at global route. The routed layout of the release 1.3 run
keeps 1,094 hold buffers on the worst hold paths of its 192 timed link inputs (129 CU inputs, 63 bin inputs), 5.7 a
port. ``cabac_eco`` keeps 541 RVT hold buffers from its general repair on the same paths, 2.8 a port. The 2,110 of
the tall outline's added-cell count are the buffers that both repairs inserted (978 after the tree and 1,125 at
global route by their logs), and the second repair takes out the first one's buffers before it pads (``port hold:
grt, 793 hold buffers on the link input paths taken out`` and ``1090 ... after repair`` in the global route log).

The paths were timed again with ``make flow-link-hold`` on the release run's routed databases, with that run's
own FF extraction and FF constraints, in the layout tool with one corner loaded. The constraints are the file that
sign-off writes back for the corner (``timing/func/FF/effective.sdc``), in which every port budget already names
its reference register. The target times every link input with the constraints' derates and again without them::

   make flow-link-hold FLOW_LEVEL=cabac_tall \
     LINK_HOLD_ODB=<release run>/cabac_tall/results/asap7/cabac/base/6_final.odb \
     LINK_HOLD_SIGNOFF=<release run>/signoff/cabac_tall
   make flow-link-hold LINK_HOLD_ODB=<release run>/cabac_eco/results/asap7/cabac/eco/6_final.odb \
     LINK_HOLD_SIGNOFF=<release run>/signoff/cabac_eco LINK_HOLD_DIR=$PWD/build/cabac_eco_link_hold

It gives sign-off's worst CU input hold on both levels: +18.8 ps at ``cu_data[117]`` in ``cabac_tall`` and
+8.7 ps at ``cu_data[125]`` in ``cabac_eco``.

Cause
-----

The functional SDC counts the link budgets from the register nearest the mean clock arrival (``at_mean_arrival``,
a ``-reference_pin`` on ``set_input_delay``), so a link input's hold check sets the reference register's early
clock against the port register's late clock. The longer trunk delays both alike. At FF without derates the
reference register is 37.8 ps later than in ``cabac_eco`` and the CU port registers 37.9 ps later, so the skew
between them stays at 7.3 ps on the mean (7.2 ps in ``cabac_eco``). The port registers stand behind the link
stage's clock gate (``u_link_input.u_cu_channel.u_pin_gate``) in both levels.

What the trunk does add is derate. The timer gives an input's reference pin no reconvergence credit (0.0 ps in
both reports), so the 0.95 early derate acts on the reference's whole insertion delay and the 1.05 late derate on
the port register's. On the CU inputs their spread is 21.0 ps on the mean against 17.2 ps in ``cabac_eco``, and
8.0 ps of it lies on the trunk that both clock paths share (4.8 ps in ``cabac_eco``). The trunk adds 3.8 ps to the
CU inputs' need and 3.9 ps to the bin inputs'.

The rest of the buffers have other causes. The CU inputs' mean hold delay rises by 20.0 ps: 3.8 ps of derate
spread, 5 ps of margin (15 ps against the 10 ps of ``HOLD_SLACK_MARGIN`` that padded ``cabac_eco``), 2.1 ps more
slack left above the margin, and 9.2 ps because their path from pin to register without hold buffers is shorter
(17.7 ps on the mean against 26.9 ps). Each SLVT buffer gives 10.9 ps on these paths, where the RVT buffers of
``cabac_eco`` give 16.4 ps, so the same delay takes 1.5 times as many buffers. The SLVT buffers were chosen because
they cost the least setup for their hold delay.

Worst CU input of ``cabac_tall``, from ``link_hold_derated.rpt`` (ns)::

   0.0602 ^ clkroot_core_clk5402/Y (BUFx24_ASAP7_75t_R)
   0.1952 ^ gen_lanes[2].u_lane.u_binarizer.u_group_fifo.head[4]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
   0.1952 v input external delay
   0.1998 v cu_data[117] (in)
   0.2226 v input111/Y (BUFx2_ASAP7_75t_R)
   0.2339 v hold10615/Y (BUFx2_ASAP7_75t_SL)
   0.2425 v hold10616/Y (BUFx2_ASAP7_75t_SL)
   0.2547 v hold10617/Y (BUFx4_ASAP7_75t_SL)
   0.2547   data arrival time
   0.0682 ^ clkroot_core_clk5402/Y (BUFx24_ASAP7_75t_R)
   0.1677 ^ u_link_input.u_cu_channel.u_pin_gate.u_cell/GCLK (ICGx1_ASAP7_75t_R)
   0.2227 ^ u_link_input.u_cu_channel.pin_word[117]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   0.2307   clock uncertainty
   0.2307   clock reconvergence pessimism
   0.2359   library hold time
   0.0188   slack (MET)

Worst CU input of ``cabac_eco``::

   0.0338 ^ clkroot_core_clk5209/Y (BUFx24_ASAP7_75t_R)
   0.1593 ^ gen_lanes[1].u_lane.u_packer.word[35]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
   0.1658 v cu_data[125] (in)
   0.2061 v input120/Y (BUFx4_ASAP7_75t_R)
   0.2064   data arrival time
   0.0386 ^ clkroot_core_clk5209/Y (BUFx24_ASAP7_75t_R)
   0.1849 ^ u_link_input.u_cu_channel.pin_word[125]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   0.1977   data required time
   0.0087   slack (MET)

==========================================  ====================  ====================
Hold at FF (ps)                             ``cabac_eco``         ``cabac_tall``
==========================================  ====================  ====================
Worst CU input                              ``cu_data[125]``      ``cu_data[117]``
Reference register, nominal / early         167.7 / 159.3         205.5 / 195.2
Port register, nominal / late               176.1 / 184.9         212.1 / 222.7
Skew, nominal                               8.4                   6.6
Spread of the derates                       17.2                  20.9
Data path, of it hold buffers               47.1, none            59.5, 31.0 (three)
Uncertainty, library hold time              8.0, 4.7              8.0, 5.3
Slack, repair margin                        +8.7, 10              +18.8, 15
CU inputs, mean skew / derate spread        7.2 / 17.2            7.3 / 21.0
CU inputs, mean hold delay / slack          37.8 / +27.2          57.8 / +34.3
CU inputs, mean path without hold buffers   26.9                  17.7
Bin inputs, mean skew / derate spread       7.9 / 17.2            10.0 / 21.1
Bin inputs, mean hold delay / slack         55.7 / +33.4          66.9 / +37.7
Hold buffers, CU / bin inputs               298 / 243             679 / 415
Delay a hold buffer, CU / bin inputs        16.4 / 14.3           10.9 / 10.1
==========================================  ====================  ====================

The nominal figures are the second timing, in which every derate is removed. The spread of the derates is the
late port register's arrival less the early reference's, less the nominal skew.

Not checked
-----------

Only the functional mode at FF was timed, and only from the release run's extraction. Why the CU inputs' path from
pin to register is 9.2 ps shorter in the tall outline was not traced. The port window's +16.3 ps on the CU inputs
in the tall outline's sign-off record differs from sign-off's own +18.8 ps, which this timing reproduces, and the
difference was not traced either. No layout was rebuilt, so neither a lower margin nor a repair with other
buffers was tried.
