V0.M1.AUX.3 markers and the tile's abstract
===========================================

The first whole run of the top found three markers of V0.M1.AUX.3 ("V0
must exactly be the same width as M1 along the direction perpendicular to
the M1 length"): one inside a cell of the spine (``_26609_``, OAI22x1) and
two inside the outlines of tiles 5 and 7 in the merged GDS, although the
tile's own run was clean.

Cause
-----

Sign-off's deck runs on a sample of windows (36 of the tile's 81), so the
tile's own runs could miss what the top's run, with its other windows and
eight copies, found. A later tile run drew a window that holds one::

   fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along
   the direction perpendicular to the M1 length' at (32.92, 52.51) in nbic_tile

At that place the router had routed net ``_20178_`` on M1 between two
VIA12 and added a patch that widens the M1 of the pin by 7 nm beside the
cell's V0::

   NEW M1 ( 32913 52497 ) RECT ( 9 26 16 47 )
   NEW M1 ( 32913 52514 ) ( * 52533 )

Stock blocks route from M2 upward and have no such marker. Both levels now
route signals from M2 (``signal_layers`` in ``flow/tile/settings.tcl`` and
``flow/top/settings.tcl``). The routed tile holds no M1 wire or patch of a
signal net afterwards (tile-route-5: 0 of each, against 111,323 lines with
M1 before), and it routes with no marker.

The tile's abstract
-------------------

The top used to route against a copy of the tile's abstract whose M3 to M6
obstructions it cut back to the outline. The tile's flow now writes that
abstract itself (``flow/common/abstract.tcl``): every obstruction ends at
the outline, and the same file is read by the top, by sign-off and by the
hand-off. The tile's GDS reaches past its outline by up to 23 nm (rails on
M1 and M2 by 9 nm), so the top keeps its own M1 and M2 wires 27 nm clear of
the tiles' south and north edges by obstructions of its own.

Result
------

The tile's final whole run (``runs/signoff-tile-2.rst``) passes ``drc``
on its 36 windows with no marker of a rule that stock blocks keep. The
top's deck has not been run on a layout of this round: the top's route
still leaves router markers (``runs/top-route-3.rst``), and its row stays
in ``signoff/pending``.
