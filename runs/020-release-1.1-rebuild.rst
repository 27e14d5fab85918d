Run 020: release 1.1 rebuilt from its commit
=============================================

Release 1.1's sources are now folded into ``rtl/``, ``sdc/`` and ``tb/``, so
release 1.1 as it was judged (an ECO of release 1.0's layout) is rebuilt in a
work tree of its own commit. One command, from the project's checkout at
commit ``c02431b`` with an existing build folder::

    make release RELEASE=1.1

added a work tree of ``ec21b10`` at ``build/releases/1.1`` and ran that
commit's own ``make eco-gds`` in it, with a build folder of its own inside
the work tree. It synthesized release 1.0, laid it out to the routed
database, patched and re-routed it into release 1.1, filled it and wrote the
GDS, in 22 minutes 27 seconds of wall time (layout thread count 8, as
recorded). The final DEF and GDS have the checksums that runs 018 and 019
recorded:

::

    b0f80926914888ceb1448173c084273348f92ae273d4a958e402cf2a78f8ac4c  build/eco/layout/final.def
    aac4858ded34cc2fdd5d157f0b17e2608909ad9ee242c796892c4080d4ea71ec  build/eco/layout/final.gds

The sign-off of release 1.1 was not run again here (``JUDGE=1`` would run
it). Judged today, that commit's ``lock`` check would fail, because its
``tb/`` holds release 1.0's bench files, while the locked bench is now
release 1.1's. The verdicts of runs 017 and 019 stand for releases 1.0 and
1.1. Release 1.0 (``make release RELEASE=1.0``, commit ``e733037``) was not
rebuilt in this run.
