Runs 011 and 012: the kit's bond pad
====================================

Run 010 left two DRC findings, both on the bond pads (``010-signoff.rst``).
The flow platform's 70 um bond pad stacks Metal2 to TopMetal2 with full via
arrays, and its 144 TopVia2 cuts under each passivation opening gave 12,672
Pad.kR markers. Its lower metals met the I/O cell's pad pin with no exit
metal, and so did its TopMetal2: 1,011 Pad.fR markers on Metal2 to
TopMetal2.

Both runs take run 009's routed database unchanged and run only the GDS
stage again (``flow/gds.py``, 34 minutes each).

Run 011: the kit's pad alone
----------------------------

The GDS stage of commit ``bca4c51`` draws the kit's square 70 um bond pad
cell (``bondpad`` of ``SG13_dev``) without its stack: TopMetal2 and the
opening, joined to the I/O cell's pad pin on TopMetal2.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 010 (platform pad)
     - Run 011 (kit's pad)
   * - TopVia2 cuts inside the pad openings (own KLayout count)
     - 12,672
     - 0
   * - Kit's pad table (``run_drc.py --table=pad``), Pad.fR
     - 1,011 (Metal2 to TopMetal2)
     - 106 (TopMetal2)
   * - Sign-off ``drc``
     - Pad.fR 1,011, Pad.kR 12,672
     - Pad.fR 106 on TopMetal2, M2.j (global Metal2 density 32.59%, under
       35%); no other marker
   * - Sign-off ``lvs``
     - pass
     - pass
   * - Antenna rules (``scripts/antenna_check.sh``)
     - no marker
     - no marker (45 minutes)
   * - Fill on the grid and apart
     - pass
     - pass

The sign-off command's ``drc`` and ``lvs`` ran on run 011 on their own
(``--only drc`` and ``--only lvs``). ``lvs`` passed all 27 items (3,613 s).
``drc`` (7,225 s) marked only two rules, every other deck, extra deck 0
included, being clean::

    OPEN  drc          3 of 5 items passed, 7225 s
            fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.'
            fail rule/Pad.fR_TM2: 106 of '6.9. Pad.fR_TM2 : Min. recommended TM2 exit length is 7.0 um'

The 106 Pad.fR markers on TopMetal2 are one at each pad, where the pad meets
the I/O cell's 3 um pad pin, and 18 more where the supply pads' TopMetal2
has gaps. The I/O cell carries another net on TopMetal2 5.5 um behind its
pad pin, so 7 um of exit metal can only be had by moving the bond pads out
by 7 um, which needs a die 14 um wider and taller.

Without the platform pad's plates, Metal2 lost 88 x 70 x 70 um2, 4.3% of
the die, and fell under the kit's global density.

Run 012: plates under the pad
-----------------------------

The GDS stage of commit ``298c642`` adds floating plates on Metal2 to
TopMetal1 under each bond pad, 2 um inside its outline, so that they meet
neither the I/O cell's pad pin nor any via.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 012
   * - TopVia2 cuts inside the pad openings
     - 0
   * - Kit's pad table, Pad.fR
     - 106 (TopMetal2), as in run 011
   * - Kit's density deck (``run_drc.py --density_only``, 13 minutes)
     - no marker: Metal2 36.46%, Metal1 45.11%, Activ 35.84%, GatPoly 15.24%
   * - Fill on the grid and apart
     - pass

Not run on run 012: the sign-off command's ``drc`` and ``lvs`` (about two
hours, most of it in extra deck 0) and the antenna check. The plates are
floating metal with no via and no gate, like the fill squares.
