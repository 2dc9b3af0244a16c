===========
Release 1.0
===========

Release 1.0 is commit 62a6cc0. Its design, flow and scripts are those of
755e1c3, whose clean-checkout run built the final layout (`closure.rst
<closure.rst>`_); the commits between change only documents, records and
the renewed ``runs/signoff.csv``. Two runs on one clean checkout of 62a6cc0,
with an empty build folder, declare the release.

make signoff
============

``make signoff`` built the layout from the sources, ran the whole sign-off
(without ``--record``, so the record check compared the run with the
committed ``runs/signoff.csv``), every own check, the hand-off views and the
known-risk figures, and exited 0 after 34 minutes 22 seconds::

  PASS  slack        36 of 36 items passed
  PASS  rtl          7 of 7 items passed
  PASS  lvs          12 of 12 items passed
  PASS  drc          3 of 3 items passed
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS moraine_tnl: 30 passed; not applicable: frozen, rebuilt, levels, faults

The final database and DEF are byte for byte those of the run of 755e1c3,
and the GDS holds the same cells and shapes (KLayout's layout comparison);
only the GDS's time stamps differ. The known-risk figures are the same to
the last digit.

signoff --release
=================

``signoff run signoff/moraine_tnl.toml --release`` on the same build
followed and passed in 20 minutes 43 seconds. As a release of over 10,000
cells it leaves out the kit's extra DRC decks, which run apart
(`closure.rst <closure.rst>`_)::

  PASS  drc          3 of 3 items passed, 1229 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS moraine_tnl: 30 passed; not applicable: frozen, rebuilt, levels, faults

Not applicable in both runs: ``frozen`` (no ECO with a frozen table),
``rebuilt`` (no view is committed), ``levels`` (the block is one level) and
``faults`` (no planted fault is listed).
