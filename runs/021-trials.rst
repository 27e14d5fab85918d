Run 021: trial layouts of the gated RTL
=======================================

Release 2.0 was judged at placement and global route before any sign-off, on
trial layouts in a work tree of the commit named, each laid out from
synthesis to the routed, filled database with ``make build/layout/final.odb``
(thread count 8, 6 for 021d). A layout takes about 4 minutes. The slacks are
those that the ECO stage reports on the routed wires at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 8 12 30 12 12 12 14

   * - Trial
     - Commit
     - RTL
     - Gates
     - Utilization
     - func setup WNS (ns)
     - Worst hold (ns)
   * - 021a
     - ``82130ff``
     - release 1.1, laid out anew
     - 0
     - 56.4% (own die)
     - +0.306
     - +0.087
   * - 021b
     - ``d3de0bd``
     - old rings in place
     - 322
     - 56.8% (own die)
     - -0.088
     - +0.082
   * - 021c
     - ``d330665``
     - old rings and 43 unit gates
     - 363
     - 57.3% (own die), 56.7% of the 1.x core
     - +0.023
     - -3.521 (capture), -1.339 (shift)
   * - 021d
     - ``d330665`` with the new rings in place too
     - old and new rings, 43 unit gates
     - 491
     - 58.1% of the 1.x core
     - -0.047
     - not read

Three findings came from these trials.

The die was not fixed. The floorplan sized a square core from the
synthesized area, so trials 021a to 021c came out at 3148 x 3154 um instead
of release 1.x's 3159 x 3165 um, with a core of 5.540 mm2 instead of 5.593.
The core is now fixed at release 1.x's 2363.52 x 2366.28 um
(``flow/floorplan.tcl``, commit ``a8f98c5``), and utilizations below are of
that core.

The SRAM capture register must stay on its group clock. In 021c it had a gate
of its own, whose tree reached the 16 data pads round the die edge and
clocked it 2 ns after the group. In capture mode the tester's data on
``sram_dq`` then missed hold by 4.0 ns at 14 of the 16 bits. The port
registers (SRAM address, write data and capture, stream pins) are now
ungated, since their skew and insertion delay are held as in release 1.x.

The new rings do not fit. Each gate needs a tree of its own below it, so
clock buffers grew from 37,429 um2 in release 1.1 to 64,769 um2 in 021c and
88,040 um2 in 021d, and the new rings' six read multiplexers a lane add
about 2,600 um2 a lane. 021d filled the core to 58.1%, over the limit of 57%,
so the new and minimum rings stay shift registers. The minimum rings, which
save least for their area, were not tried in a layout.

The first synthesis of the gated RTL (021c) had 974,564 um2 of cells against
release 1.1's 997,700 um2 (``scripts/area_by_unit.py``): the lanes gained
12,446 um2 and the gated units lost 35,582 um2, mostly in the
deinterleaver's pointer words (-16,354) and the LLR ring (-5,322). The table
at the RTL of the release is ``022-area-by-unit.rst``.

The sign-off command's power check alone on 021c gave 184.25 mW
(``signoff run --only power``), against 227.0 mW for release 1.1 in run 019.
