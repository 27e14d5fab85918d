Runs
====

Each row is one run of the flow. Slacks are in ns at the slow corner in the
func mode unless a column says otherwise, and areas are standard-cell areas
in um2. A record of each run that decided something stands beside this
table.

.. list-table::
   :header-rows: 1
   :widths: 6 10 14 10 10 8 9 7 10 16

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area
     - Record
   * - 001
     - ``aec4055``
     - synthesis
     - not timed
     - not timed
     - not timed
     - none
     - none
     - 997,760
     - ``001-first-synthesis.rst``
   * - 002a
     - ``aec4055``
     - detailed placement
     - -12.69
     - not read
     - not timed
     - not routed
     - not routed
     - not read
     - ``002-placement.rst`` (stopped by the floorplan check)
   * - 002
     - ``4a7ebd3``
     - detailed placement
     - -12.60 (+0.28 without the SRAM read data)
     - -175.04
     - not timed
     - not routed
     - not routed
     - 1,275,804
     - ``002-placement.rst``
   * - 003
     - ``7bde368``
     - routed, filled, sealed GDS
     - -20.53 (-17.05 without the bond pads)
     - -301.3
     - +0.122 (fast)
     - no gcell short
     - 0 router markers
     - 1,322,600
     - ``003-first-route.rst``
   * - 004
     - ``27002b9``
     - sign-off on run 003
     - -17.03
     - -237.1
     - met
     - as run 003
     - see record
     - 1,322,600
     - ``004-signoff.rst``
   * - 005, 006
     - not committed
     - routed, filled GDS
     - -17.31, -17.26
     - -241.5, -240.3
     - -0.062, -0.162 (fast, SRAM data pins)
     - none
     - 32 TopVia2 markers (005), 0 (006)
     - not read
     - ``005-second-route.rst`` (trials of the clock and supply fixes)
   * - 007
     - ``9d0ff80``
     - routed, filled, sealed GDS
     - -17.26 (flow, extracted)
     - -240.3
     - +0.125 (fast)
     - none
     - 0 router markers
     - 1,322,010
     - ``005-second-route.rst``
   * - 008
     - ``558940e`` (layout of ``aa5d945``)
     - ``make signoff`` from a clean checkout, ended by the memory limit in
       the DRC report
     - -17.22
     - -239.6
     - met
     - as run 007
     - 3.3 million off-grid fill markers, 209 extra-rule markers
     - as run 007
     - ``008-signoff.rst``
   * - 009
     - layout of ``be3be72``
     - sign-off with ``--record`` but for drc, lvs and rtl; drc alone
     - -17.23
     - -239.7
     - +0.102
     - as run 007
     - see record
     - 1,322,020
     - ``008-signoff.rst``, ``signoff.csv``
   * - 010
     - ``db64601`` (layout of run 009)
     - the whole sign-off with ``--record``, uninterrupted
     - -17.23
     - -239.7
     - +0.102
     - as run 007
     - 1,011 Pad.fR, 12,672 Pad.kR (bond pads); LVS clean
     - 1,322,020
     - ``010-signoff.rst``, ``signoff.csv``
   * - 011
     - ``bca4c51`` (routed database of run 009)
     - GDS with the kit's bond pad; sign-off ``lvs`` and ``drc``
     - as run 009
     - as run 009
     - as run 009
     - as run 007
     - sign-off: 106 Pad.fR on TopMetal2 and M2.j (32.59%); LVS clean
     - 1,322,020
     - ``011-bond-pads.rst``
   * - 012
     - ``298c642`` (routed database of run 009)
     - GDS with plates under the pads; the kit's pad and density decks
     - as run 009
     - as run 009
     - as run 009
     - as run 007
     - 106 Pad.fR on TopMetal2; density clean
     - 1,322,020
     - ``011-bond-pads.rst``
   * - 013
     - ``b067486`` (layout), ``fb731ca`` (sign-off)
     - bond pads on 7 um exit metal; whole sign-off with ``--record``
     - -17.40
     - -242.8
     - +0.093
     - none
     - sign-off ``drc`` and ``lvs`` pass; clocks and gate simulation fail
     - 1,326,738
     - ``013-exit-metal.rst``, ``signoff.csv``
   * - 014
     - ``21baffe``
     - mux test clocks from the group gate; whole sign-off with ``--record``
     - -17.35
     - -242.2
     - +0.095
     - none
     - sign-off ``drc`` and ``lvs`` pass; verdict OPEN
     - 1,325,477
     - ``013-exit-metal.rst``, ``signoff.csv``
   * - 015
     - ``2d80347``
     - clean clone, ``make -j2 signoff`` with ``--record``
     - -17.35
     - -242.2
     - +0.095
     - none
     - as run 014, same final DEF; verdict OPEN
     - 1,325,477
     - ``015-clean-checkout.rst``, ``signoff.csv``
   * - 016a to 016e
     - working tree between ``a0ed4ca`` and ``e733037``
     - trial layouts to the final database, judged with ``signoff run --only``
     - -0.338 to +0.150 (016e kept)
     - not read
     - +0.085 (016e)
     - none
     - not run
     - not read
     - ``016-closure.rst``
   * - 017
     - ``e733037``
     - release 1.0: ``make -j2 signoff`` with ``--record`` and ``make handoff`` in the project's checkout, empty build
     - +0.150
     - 0
     - +0.085
     - none
     - sign-off ``drc`` and ``lvs`` pass; verdict OPEN (routing, electrical)
     - 1,315,959
     - ``017-release.rst``, ``signoff.csv``
   * - 018a
     - ``4c14a59``
     - release 1.0 and its ECO: ``make -j4 signoff`` in a clean checkout, empty build
     - +0.150 (1.0); -0.704 (ECO)
     - 0 (1.0)
     - +0.085 (1.0)
     - none
     - 1.0 passes ``drc`` and ``lvs``; verdict OPEN for 1.0; the ECO fails ``slack`` and ``electrical`` and is stopped for memory
     - 1,315,959 (1.0)
     - ``018-release-1.1.rst``
   * - 018b
     - ``738efaf``
     - release 1.1: ECO stages, checks and sign-off with ``--record`` on release 1.0's build
     - +0.069 ns (bus state to the read capture, func and mbist, slow)
     - 0
     - +0.085 ns
     - none
     - sign-off ``drc`` and ``lvs`` pass; verdict OPEN (routing, electrical)
     - 1,316,808
     - ``018-release-1.1.rst``, ``signoff.csv``
   * - 019
     - ``3a2838d``
     - both releases: ``make -j3 --output-sync=target signoff`` in a clean checkout, empty build
     - +0.150 (1.0); +0.069 (1.1)
     - 0
     - +0.085 (1.0 and 1.1)
     - none
     - sign-off ``drc`` and ``lvs`` pass for both; verdicts OPEN (routing, electrical); ``faults`` 5 of 5 for 1.1
     - 1,315,959 (1.0); 1,316,808 (1.1)
     - ``019-release-1.1-reissue.rst``, ``019-power-budget.rst``
   * - 020
     - ``c02431b``
     - release 1.1 rebuilt by ``make release RELEASE=1.1`` in a work tree of ``ec21b10``
     - as run 019
     - as run 019
     - as run 019
     - none
     - not judged
     - 1,316,808
     - ``020-release-1.1-rebuild.rst``
   * - 021a to 021d
     - ``82130ff`` to ``d330665``
     - trial layouts of the gated RTL to the routed, filled database
     - +0.306 to -0.088
     - -0.353 at worst
     - -3.521 (021c, capture)
     - none
     - 0 router markers
     - 1,341,353 (021c), 1,415,515 (021d)
     - ``021-trials.rst``
   * - 023, 024
     - ``6fa7c27``, ``f6fa9b9``
     - release 2.0: ``make -j3 --output-sync=target signoff`` in a clean checkout, empty build (023), again in it with every stage up to date (024)
     - +0.159
     - 0
     - +0.072
     - none
     - sign-off ``drc`` and ``lvs`` pass; 023 failed ``crossings`` (stale name); 024 verdict OPEN (routing, electrical)
     - 1,339,327
     - ``023-signoff.rst``, ``023-power-budget.rst``, ``signoff.csv``
   * - 025
     - ``646bf52``
     - release 2.1: ``make -j3 --output-sync=target signoff`` in a clean checkout, empty build
     - +0.231
     - 0
     - +0.059
     - none
     - sign-off ``drc`` and ``lvs`` pass; verdict OPEN (routing, electrical)
     - 1,341,260
     - ``025-signoff.rst``, ``025-signoff-excerpt.txt``, ``signoff.csv``
   * - 026
     - ``950a3b5``
     - release 2.2: ``make -j3 --output-sync=target signoff`` in a clean checkout, empty build
     - +0.200
     - 0
     - +0.058
     - none
     - sign-off ``drc`` and ``lvs`` pass; verdict OPEN (routing, electrical)
     - 1,331,280
     - ``026-signoff.rst``, ``026-signoff-excerpt.txt``, ``signoff.csv``
