Timing views, one corner a session
==================================

A block's timing model must be written in a session that loads only its own corner's libraries. With several
corners loaded, the layout tool can put the slow corner's figures into the fast model, which hides hold misses
at the top. This record checks the views of both released levels against that rule.

What the flow does
------------------

``make views`` already writes each corner's model in a session of its own. The pattern rule for
``cabac_%.lib`` in ``flow/views.mk`` runs ``flow/write_views.tcl`` once for ``ss`` and once for ``ff``, and each
run reads only that corner's cell libraries (``VIEWS_LIBS_ss`` or ``VIEWS_LIBS_ff``) with the macros' typical
views, extracts the parasitics and writes the model. ``make eco-views`` uses the same rule on the ECO's database
with the updated extraction rules. ``flow/write_abstract.tcl`` reads no Liberty. No change was needed at either
level.

Rebuilt views
-------------

The views were rebuilt from the routed databases of the release run at cb1a2f2, with the view scripts unchanged
since that commit, by ``make views-files views-check VIEWS_THREADS=4`` (21 s) and ``make eco-views``. Every
model figure equals the one in the integration notes (section Checks of the views) to 0.01 ps, and every model
was within 0.50 ps of the flat layout. The FF model's clock-to-output of ``bs_tvalid`` is 191.20 ps late and
161.55 ps early for ``cabac``, and 193.22 ps and 163.31 ps for ``cabac_eco``.

Both corners in one session
---------------------------

To see what the separate sessions prevent, the ``cabac`` database was also loaded once with both corners
(``define_corners ss ff``, each corner's libraries and the SPEF just written), and ``write_timing_model -corner
ff`` wrote an FF model from that session. This was a scratch script under ``build/``, and it is not part of the
flow. The layout tool refused to write a model there without naming a corner.

=========================================  ===============  ==================  ===============
Figure (ps)                                FF, own session  FF, both corners    SS, own session
=========================================  ===============  ==================  ===============
``bs_tvalid`` clock to output, late        191.20           191.20              382.62
``bs_tvalid`` clock to output, early       161.55           161.55              310.68
``bin_data`` setup                         -41.94           -41.94              -40.66
``bin_data`` hold                          109.86           109.86              169.49
``core_clk`` minimum period                677.18           1,051.45            1,051.45
``out_clk`` minimum period                 609.85           1,214.27            1,214.27
=========================================  ===============  ==================  ===============

With the corner named, the port arcs of the FF model matched the separate session, so the slow clock-to-output
did not appear in this version of the layout tool. The minimum period arcs of both clocks took the slow
corner's values, which shows that the shared session still mixes the corners. The separate sessions stay.

Not checked
-----------

The model was written from a two-corner session only for ``cabac``, and only at FF. The whole ``make views``
target, which rebuilds both layouts first, was not run. The views were not tried in a top-level timing run.
