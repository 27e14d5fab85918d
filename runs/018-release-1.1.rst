Run 018: release 1.1
====================

Release 1.1 is a functional ECO of release 1.0's routed layout for two
faults at the external SRAM interface: a drive fight on ``sram_dq`` at every
read followed by a write, and a bounce estimate that took every output at
one core edge (``doc/design_review.rst``, rows 15 to 18). The change is
``eco/release-1.1.patch``, applied to a copy of the frozen sources.

Run 018 has two parts.

* **Part A**, a clean checkout of commit ``4c14a59`` beside the project's
  own (so that ``lock`` was judged), with ``build`` a link to an empty
  folder: ``make -j4 --output-sync=target signoff SIGNOFF_FLAGS=--record
  SIGNOFF_CORES=6``, 1 hour 43 minutes. It rebuilt release 1.0 from
  nothing and the ECO on it. Release 1.0's final DEF has the same SHA-256
  as run 017's (``dd8abc9b...``), and its sign-off repeated run 017's
  verdict and figures. The ECO's sign-off failed ``slack`` and
  ``electrical`` and was then stopped by the kernel for memory, because
  the two sign-off commands ran side by side.
* **Part B**, after two fixes to the ECO's repair, in the project's
  checkout at commit ``738efaf`` with the build folder of run 017, in which
  content stamps redid only the ECO's stages: ``make eco-gds``, then
  ``make eco-signoff-command SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record``
  beside ``make eco-signoff-checks``.

Release 1.1 was therefore not judged by one ``make signoff`` from a clean
checkout. Its final layout comes from the committed scripts, and its
sign-off ran alone on it.

Verdicts
--------

Release 1.0 (part A)::

    SIGNOFF OPEN chepstow (not signed off): 27 passed; open: routing,
    electrical; not applicable: frozen, rebuilt, levels, faults, record

Release 1.1 (part B)::

    SIGNOFF OPEN chepstow_eco (not signed off): 28 passed; open: routing,
    electrical; not applicable: rebuilt, levels, faults, record

Every open item stands in ``signoff/pending``. For both releases these are
the 16 ``sram_dq`` pad capacitance rows (10.28 to 10.29 pF against tables
that end at 10 pF) and the ``tool:`` row of the top layer, where the
command counts the 75 bond pad openings on TopMetal2 as wiring. That row
was tried again with signoff 1.6d on both releases and gave the same 75
nets.

The project's checks on release 1.1 (part B)::

    eco-signoff-checks: 11 passed: eco_backend_check, eco_equivalence,
      eco_scan_shift, eco_reset_4state, eco_mbist_netlist, eco_shift_ir_drop,
      eco_dead_time, eco_floorplan_rules, eco_fill_rules,
      eco_faults_on_release_1_0, eco_antenna_strict
    eco-signoff-checks: 1 failed as listed in signoff/pending: eco_ssn_estimate
    eco-signoff-checks: 0 failed: none

``eco_faults_on_release_1_0`` shows each fault on release 1.0 with the new
checks: the patched testbench reports contention on ``sram_dq`` on the
frozen RTL, the scan shift bench finds the frozen netlist driving
``sram_dq`` on 4,279 tester cycles in test mode, the dead time is -5.379 ns
(slow) and -5.380 ns (fast) at a read followed by a write, and the bounce
estimate by edge class fails.

What failed on the way
----------------------

A first attempt at part A, at commit ``334f491``, was stopped after 6
minutes to take in the second version of the ECO's repair below; it
judged nothing.

The first ECO repaired limits and hold on global-route estimates and
buffered 235 nets across the chip (275 cells) that the routed wires did not
need, and it passed a trial sign-off without ``drc`` and ``lvs``. The
second routed the patch first and repaired on the extracted wires, with the
kit's nominal rules: 17 repair cells. In part A its sign-off found what the
nominal rules hide, since sign-off times the slow corner with 12% more
capacitance::

    FAIL  electrical   21 of 37 items passed, 626 s
          fail slew/func/slow_1p08V_125C: 13 pins over; worst
          eco11__062883_/B 2.696 ns (at most 2.507) ...
    FAIL  slack        76 of 78 items passed, 637 s
          fail setup/func/slow_1p08V_125C: -0.7043 ns (at least 0),
          u_core.u_xsram_if.bus_q[2]$_DFFE_PN0P_/Q to
          u_core.u_xsram_if.sram_addr[8]$_DFFE_PN0P_/D

The ECO now repairs limits and setup at max RC and hold at min RC, with the
rules scaled as sign-off scales them (``flow/rc_corners.tcl``). A quick
sign-off of that layout then showed the 16 ``sram_dq`` pad enables with a
3.2 ns edge against 2.5 ns, because the pad hold repair had put one delay
cell on their common net. It now puts buffers there (55 repair cells in
all), and ``slack`` and ``electrical`` passed but for the pad capacitance
rows.

Memory: the two sign-off commands side by side took more than the
machine's 48 GB, and the kernel stopped the ECO's (17 GB resident) 16
minutes in. ``make signoff`` now runs them one after the other.

The ECO
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Endpoints with a changed function
     - 109 (xsram_if and ts_out registers, 16 pad enables)
   * - Gates added by the patch, new registers
     - 228, 1 (bit 2 of ``xsram_if``'s bus state)
   * - Released inputs moved, released cells removed
     - 108, 257
   * - Cells added by repair
     - 55
   * - Released cells moved
     - 0 (and 0 resized); sign-off ``frozen``: 284 added, 257 removed
   * - Nets rerouted
     - 801 (sign-off ``frozen``)
   * - Chains
     - 1,770 to 1,775 flip-flops; the new register after its sibling in
       chain 2 (1,772)
   * - ECO stage wall time
     - about 4 minutes at 8 threads, detailed routing 6 s a round

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0 (run 017, 018 part A)
     - Release 1.1 (run 018 part B)
   * - Read to write dead time, slow and fast
     - -5.379 ns, -5.380 ns (overlap)
     - 12.042 ns, 12.018 ns
   * - Write to read dead time, slow and fast
     - 14.343 ns, 16.959 ns
     - 15.026 ns, 17.274 ns
   * - Bounce, read start (IOVSS, IOVDD, fast)
     - 0.36 V, 0.53 V (36 outputs, stream included)
     - 0.26 V, 0.38 V (26 outputs)
   * - Bounce, write start
     - 0.32 V, 0.47 V (32)
     - 0.21 V, 0.31 V (21)
   * - Bounce, stream edge
     - joins the SRAM edges
     - 0.13 V, 0.19 V (13)
   * - Bounce, shift group 1 edge
     - 0.41 V, 0.60 V (41, data pads enabled)
     - 0.25 V, 0.37 V (25)
   * - Bounce, capture edge and datapath reset edge
     - 0.53 V, 0.77 V and 0.36 V, 0.53 V
     - 0.36 V, 0.53 V both (open)
   * - ``sram_dq`` driven in test mode (scan shift bench)
     - 4,279 tester cycles
     - none
   * - Setup at the SRAM data pins, slow; hold, fast
     - +3.770 ns; +0.219 ns
     - +3.897 ns; +0.162 ns
   * - Stream pins, setup slow; hold fast
     - +34.691 ns; +0.609 ns
     - +26.057 ns; +0.606 ns (seven-cycle path, one core period shorter)
   * - Worst setup and hold, every mode and corner
     - +0.150 ns, +0.085 ns
     - +0.069 ns, +0.085 ns
   * - Power at the sustained workload, typical
     - 217.7 mW
     - 524.1 mW, 371.2 mW of it in the pads (see below)

Worst paths
-----------

The worst setup path of release 1.1 is new: from the new bus-state
register ``bus_q[2]`` to the read-data capture register ``capture_q[11]``,
+0.069 ns at the slow corner in func and mbist (``make core-paths``). The
SRAM read itself keeps its slack (+0.150 ns in release 1.0). Hold is
+0.085 ns at the fast corner, as in release 1.0. The worst core setup
paths in the other modes and corners are release 1.0's::

    core setup func     slow_1p08V_125C     0.069 ns  bus_q[2]/Q -> capture_q[11]/D
    core setup func     typ_1p20V_25C       3.592 ns  u_core_rst_sync.stage2_q/Q -> sram_clk_q/RESET_B
    core setup func     fast_1p32V_m40C     5.243 ns  u_core_rst_sync.stage2_q/Q -> sram_clk_q/RESET_B
    core setup capture  slow_1p08V_125C    31.463 ns  bus_q[2]/Q -> sram_addr[1]/D
    core setup shift    slow_1p08V_125C     2.899 ns  u_ctrl.phase[0]/Q -> g_lane[4].old_message_q[1]/D

Power rose from 217.7 mW to 524.1 mW, all of it in the pads (65.0 mW to
371.2 mW) and none in the core. The workload is the testbench's sustained
run, and release 1.1's testbench probes ``sram_dq`` for contention by
flipping the bus's weak pull for 1 to 2 ps after every core edge. Those
pulses are probably counted as pad activity, so the pad figure of release
1.1 is not the chip's; this was not analysed further, and release 1.0's
217.7 mW stands as the estimate for both releases.

Not run
-------

``make handoff`` from the ECO's layout and the regeneration of
``doc/handover.rst`` and ``doc/bond_pads.rst`` are recorded in the README
with the commit that made them. ``make ci`` was last run on commit ``e733037`` (run 017). On release 1.1 its new steps were run one
by one on ``738efaf`` and passed: ``make eco-src``, the unit and control
testbenches of the patched copy, and the sign-off command's lock, design
and bench checks on it; the whole of ``make ci`` was not run on the
release 1.1 commits.
