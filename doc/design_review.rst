Design review
=============

The plan of Chepstow-FEC was reviewed against the requirements before any
design work, independently of its writing, by working concrete cases through
it. A second set of cases was raised later against the plan and the
requirements. Each finding below comes with the case that fails. The table
gives the fix, or the reason for none, and the test or run that covers it. A
run named "pending" has not been made yet and is listed in
``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - At 64QAM with the 420-symbol header, data symbols arrive only in the
       frame body, so a frame's three blocks arrive 18,984 core cycles apart
       rather than 21,296. With one block of LLR store, the third block of
       every frame overwrote about 57 words of the second before its copy. A
       throughput figure measured with blocks back to back would still pass
     - High
     - The LLR store is a ring of 25 packed LLRs a word, 1.7 blocks deep. The
       throughput figure counts the decoder's own cycles a block
     - Bench run ``sustained``: whole 64QAM frames at the real symbol timing
       with header gaps, two frames at each rate, failing on any dropped
       symbol or LLR, and printing ``ldpc_block_cycles``
   * - 2
     - A last circulant of shift 40: the word read last serves lane cycles 6
       and 7, so the first written word was readable 11 cycles after the
       layer's last read, one more than the pipeline allows
     - High
     - Each circulant is written back from the word that depends only on its
       early lane cycles
     - RTL assertion on the read-to-readable distance of every layer, on in
       every bench run. Bit-exact comparison with the model at every rate
   * - 3
     - Rate 0.4 with a column in layers l - 1, l and l + 2 only: layer l + 2
       read it before layer l had written it back. A degree falling from 8 to
       7 made two write-backs overlap on the single write port. At rate 0.8
       ten columns in every layer cost at least 12 stall cycles a layer
     - High
     - The schedule generator tracks every pending write, inserts 8 stall
       cycles for each unit of degree fall, and reports the stalls of each
       rate, which the throughput budget uses
     - RTL assertions (read of a column with a write pending, two writes in
       one cycle) in every bench run. The generator's committed report
   * - 4
     - A row record with a 3-bit index: a layer of degree 9 needs 4 bits, and
       the check-message store then held rate 0.4 only up to E = 284
     - Medium
     - A row takes 10 + ceil(log2 d) bits. The rate-0.4 profile (d at most 8,
       E = 275) needs 92,710 of 98,304 bits
     - The table generator fails when a rate does not fit. Rate-0.4 bench
       runs
   * - 5
     - ``spi_miso`` launched on the falling edge missed the 50 ns output budget
       by about 4.8 ns at the slow corner through a pad at 10 pF
     - High
     - ``spi_miso`` is launched on the rising edge, one bit ahead, and a read
       has one dummy byte
     - Sign-off output budget of ``spi_miso`` in func and mbist. Bench run
       ``spi`` at 10 MHz
   * - 6
     - ``spi_clk`` runs only during transfers, so a synchronized reset release
       spent the first two edges of the first transfer after every reset,
       and its first two command bits were lost
     - High
     - The SPI shift logic is cleared asynchronously while ``rst_n`` is low or
       ``spi_cs_n`` is high, and the register file is on ``core_clk``
     - Bench run ``spi``: an access as the first transfer after each reset
   * - 7
     - Symbol FIFO with three entries (write pointer 12, read pointer 9): a
       reset of the write side alone moved two Gray bits at once, and the core
       could see 3, 6, 26 or 23 entries. A reset of the read side alone
       replayed 12 stale symbols
     - High
     - Any reset that touches the FIFO clears both pointers through a
       synchronizer on each side, and the write side waits for the read
       side's release
     - Bench runs ``resets``, ``sym_reset`` and ``resets_together``: each reset
       alone and together, in mid-traffic, at minimum length, in each cycle
       of a FIFO transfer, with the symbol stream written to the SRAM
       compared with the stream sent
   * - 8
     - MBIST enabled over SPI during decoding changed ``BIST_EN`` while ``MEN``
       was 1, which the macro datasheet forbids, and the decoder kept running
       on memories under test
     - High
     - The MBIST controller owns ``BIST_EN``. It resets the datapath and the
       symbol input, idles ``MEN`` and ``BIST_MEN`` for a cycle on each side of
       the change, then opens the BIST clock gate, and mirrors this on exit
     - Bench run ``mbist`` in mid-traffic, with the wrapper assertion that no
       access comes within a cycle of a ``BIST_EN`` change. MBIST simulation on
       the final netlist (``make mbist-sim``)
   * - 9
     - With a 0.6 ns early macro clock, macro input hold missed by 0.15 ns
       (slow) and 0.04 ns (fast). BIST clock pins on an ordinary gate missed
       by about 0.75 ns. Forwarded-clock outputs launched on the clock's own
       edge missed pin hold by 0.6 to 0.7 ns. The hold-buffer budget counted
       only the 40 input ports
     - High
     - Every macro clock pin, the BIST pins included, is at least 0.8 ns
       (slow) and 0.35 ns (fast) early. Forwarded-clock outputs carry about
       0.7 ns of data delay. The budget is recounted
     - The flow's report of the macro clock offset at both corners (1.00 ns
       slow, 0.44 ns fast, run 003), sign-off hold in every mode (met), and
       the hold-buffer share script (0.60%, run 003)
   * - 10
     - The decoder keeps about 5,700 flip-flops of row state, so cells need
       about 1.0 mm2 rather than 0.78. The first floorplan put the decoder
       between rows of two macros at about 85% local density, and its buses
       had to go round the rows, because no signal can cross a macro
     - High
     - Core about 2.25 mm. Macros in two columns along the west and east
       edges, every channel opening into a central band that holds the
       decoder
     - Cell and area count at the first synthesis (run 001). Global-route
       congestion map and layout picture of the first placed design
   * - 11
     - At 64QAM the demodulator loses lock after 1,000 data symbols of a
       frame and marks a new frame. If only the deinterleaver's commutator
       were realigned, the demapper would fill its open block with the first
       1,488 LLRs of the new frame, and every later block would start 1,488
       LLRs late until a datapath reset
     - High
     - The frame mark travels with the symbols through the deinterleaver. At
       each mark the demapper drops any partial block and starts a new one,
       and the mode and iteration settings are taken there. After a reset,
       symbols are discarded until the first mark
     - Bench run ``short_frame``: a frame cut after 1,000 symbols between
       whole frames, with 300 leading symbols without a mark, compared with
       the model. Passes
   * - 12
     - All 39 SRAM address, data and control outputs launch on one core edge
       through 30 mA pads onto two IOVSS pads. With 26 falling together and
       2 nH a bond wire, the I/O ground moves by about 0.8 V, which the clock
       input pads share. Static drop, timing and simulation do not see it
     - High
     - The SRAM, stream and SPI outputs use 16 mA pads where their budgets
       hold into 10 pF, and one of the three IOVDD pads becomes an IOVSS pad
     - ``scripts/ssn_estimate.py`` on the pad list (runs 014 and 015):
       0.90 V for the plan and 0.24 V for the design at the typical corner,
       but 0.51 V at the fast corner, over its 0.4 V limit, so the case
       stays open. The sign-off output budgets hold with the weaker pads.
       Since trial layouts 016 the estimate also takes each output at its
       own switching time from the layout: the outputs switch within 1.8 ns
       at the fast corner, less than one pad edge, so the figure stays.
       Launch groups 2.6 ns apart met 0.35 V but broke the SRAM output
       budget at the slow corner (trial layout 016b, ``runs/016-closure.rst``)
   * - 13
     - Once the SRAM data pins take the SRAM's own edge in place of a
       driving cell, the tester's ``sram_dq`` in scan capture reaches the
       read-data capture registers 3.05 ns inside their hold window at the
       slow corner, because they see the ``core_clk`` edge 3.3 ns later,
       after the clock tree. The functional read leaves no room for the
       delay that would mend it
     - Medium
     - The capture registers never load in test mode, so ``sram_dq`` reaches
       no register there. A mux with a delayed test branch (trial layout
       016a) mended the hold but cost the functional read 0.24 ns
     - Sign-off ``slack`` and ``constrained`` in capture and shift (trial
       layout 016e and the closing run)
   * - 14
     - While the demapper is idle, its send counter stands one past the
       last 64QAM metric, and ``llr`` reads ``metric_q[6]`` of a six-entry
       array: an unknown in every netlist simulation and a lint fault,
       which also left the equivalence check undecided
     - Low
     - The read index is clamped to the last metric
     - Unit and chip testbenches, and the equivalence check, which proves
       the placed netlist equal to the RTL unit by unit

Release 1.1
-----------

Release 1.0's integration notes and bounce estimate showed two faults at
the external SRAM interface, rows 15 and 16. Release 1.1 mends them as a
functional ECO of release 1.0's routed layout (``eco/release-1.1.patch``,
``runs/018-release-1.1.rst``), and a reading of that change raised rows 17
and 18. Row 19 is a fault of release 1.1's testbench, mended when release
1.1 was re-issued (``runs/019-release-1.1-reissue.rst``).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 15
     - At the ``sram_clk`` edge that ends a turnaround cycle, ``sram_oe_n``
       rises and the chip turns its 16 ``sram_dq`` drivers on, while the
       SRAM stops driving only its turn-off time after that edge. Every read
       followed by a write is a drive fight on 16 pins, for up to 5.38 ns
       with a 5 ns turn-off time
     - High
     - A visit is read, turnaround, gap and write. In the gap cycle
       ``sram_ce_n``, ``sram_we_n`` and ``sram_oe_n`` are high and nobody
       drives, and the read timing and capture are unchanged. The SRAM's
       turn-off and clock-to-low-impedance times are stated as requirements
       in the interface description
     - The chip testbench's SRAM model drives with those times and fails
       the run on any overlap; it fails on release 1.0's RTL
       (``make eco-faults``) and passes on release 1.1's. Dead time from
       the timer (``make eco-dead-time``): -5.38 ns at both corners on
       release 1.0, 12.02 ns (fast) and 12.04 ns (slow) on release 1.1 (run 018)
   * - 16
     - The bounce estimate took all SRAM, stream and SPI outputs as
       switching at one core edge (0.51 V on IOVSS, 0.77 V on IOVDD at the
       fast corner), although the bus rules let the address change only at
       a read's first edge and the data drivers only at a write's. The
       stream outputs change at the edge that raises ``ts_clk``, which
       always raises ``sram_clk`` too, and the drive fight's own current is
       in no estimate
     - Medium
     - The stream outputs launch one core edge after the edge that raises
       ``ts_clk``, where ``sram_clk`` falls and no SRAM output changes, with
       a seven-cycle multicycle path backed by assertions in ``ts_out``. The
       estimate sums each class of core edge with its own outputs and
       switching times from the layout (``scripts/ssn_classes_1.1.toml``)
     - A bench monitor fails a run if the outputs that change at one core
       edge leave their class. ``make eco-ssn``: every class of func, mbist
       and shift is at 0.38 V or less, but the capture edge and the
       datapath reset edge, at which the SRAM and stream registers all
       change at once, reach 0.53 V, so the case stays open
       (``signoff/pending``). Release 1.0 fails the same estimate at
       0.77 V
   * - 17
     - In scan shift ``sram_dq_oe`` is a group 1 scan flip-flop that drives
       the 16 pad enables directly, so a shifted 1 makes the chip drive
       ``sram_dq`` for a whole shift cycle against the tester, and up to 41
       outputs switch at the group 1 edge
     - Medium
     - The pad enable is ``sram_dq_oe`` gated with ``test_mode`` low. The
       group 1 shift edge is a class of the bounce estimate
     - The scan shift simulation on the final netlist fails when any
       ``sram_dq`` pad drives in test mode: release 1.0's netlist drives on
       4,279 tester cycles, release 1.1's on none. Group 1 shift edge:
       25 outputs, 0.37 V
   * - 18
     - A write followed at once by a read: the chip's drivers release up to
       about 4 ns after the edge that ends the write (slow corner, 16 mA
       pad into 10 pF), so a write-to-read dead time of one whole period
       fails against the timer
     - Low
     - The write-to-read dead time is one period less the chip's latest
       driver release at the pin, plus the SRAM's clock-to-low-impedance
       time
     - ``make eco-dead-time`` on the ECO's layout: 15.03 ns (slow) and
       17.27 ns (fast) in run 018, at least 0.5 ns required
   * - 19
     - Release 1.1's SRAM model found the chip's drive on ``sram_dq`` by
       turning its own drive off and flipping the bus's weak pull for 1 to
       2 ps after every core edge. The sign-off's power workload is that
       bench run, so it counted the pulses as pad activity: 371.2 mW in the
       pads and 524.1 mW in all in run 018, against 65.0 mW and 217.7 mW for
       release 1.0
     - Medium
     - The SRAM model drives at pull strength and reads the chip's drive
       from the bus strength, and nothing else touches the bus. The
       two-state simulator shows no strength, so there the check sees only
       bits whose value differs from the SRAM's drive
     - ``make eco-contention`` (four states), the sign-off fault
       ``early_pad_enable``, ``make eco-faults`` on release 1.0's RTL;
       power 227.0 mW in run 019
   * - 20
     - Release 2.0 reads each lane's rings at six positions (old rings at
       stage 1, minimum and new rings at stage 0, records at stages 7, 0,
       1 and 2). A registered multiplexer at each read, 32 gates a lane
       and a hold multiplexer on all 240 old-ring bits under whole-entry
       gates would add about 0.18 to 0.26 mm2 over 16 lanes, which takes
       the fixed 5.593 mm2 core from 56.3% to about 60%
     - High
     - A gate serves the bits written together, so no bit needs a hold
       multiplexer: the old rings load half a ring at a time, one plane
       group a gate. No read is registered. Only the old rings are kept
       in place: with the new rings too, the trial layout filled the core
       to 58.1% (trial 021d). The utilization check allows one point
     - Cell area by unit at synthesis against release 1.1's
       (``runs/021-trials.rst``): 974,564 um2 against 997,700 um2 at the
       first synthesis (trial 021c), and 966,097 um2 at the release's RTL
       (``runs/022-area-by-unit.rst``). Utilization 56.69%
       on the routed layout of run 023, checked at one point by
       ``backend_check`` and ``floorplan_rules``
   * - 21
     - ``spi_regs`` idles in 99.8% of cycles. A gate on the whole unit
       would also stop its toggle synchronizer, which then never sees an
       SPI write flip ``write_toggle``, so the gate never opens and a read
       returns the previous byte
     - High
     - Every synchronizer and the register that takes its output stay on
       the ungated clock, and each gate opens on the synchronized event
     - Bench runs ``spi``, ``resets`` and ``resets_together`` (writes and
       reads at 10 MHz, an access in the first transfer after each
       reset) with the gates in, and the sign-off's ``crossings`` check
       on the gated netlist: 16 of 16 in run 024. Run 023 failed it on the
       symbol FIFO's renamed words, which the configuration now names
   * - 22
     - A spare flip-flop is an unclocked register, and a spare gate with
       tied inputs drives a constant, so spare cells fail the constrained,
       structure and scan checks
     - Medium
     - Release 2.0 has no spare cells
     - None needed
   * - 23
     - ``clock_gate`` wraps ``sg13g2_lgcp_1``, which has no test enable. A
       functional gate whose enable is 0 in a shift cycle would stop its
       registers and break every chain through them
     - Low
     - Functional gates are ``scan_clock_gate``, a wrapper around
       ``sg13g2_slgcp_1`` with its test enable on the shift signal. The
       old wrapper stays for the group, memory and BIST gates
     - Scan shift simulation through every chain of the routed netlist
       with the enables of all 406 functional gates held at 0
       (``scan_shift``), and the same with their test enables low too,
       which must break a chain (``scan_shift_gates_closed``), run 023
   * - 24
     - Release 1.1's scan capture and datapath reset edges reach 0.53 V on
       IOVDD. Keeping release 1.1's port values cycle for cycle rules out
       the fix, which is to keep the output registers out of the datapath
       reset
     - Medium
     - The two edges stay listed with their figure, and every other class
       holds at 0.4 V
     - Bounce estimate by edge class on the layout of run 023
       (``ssn_estimate``, listed, and ``ssn_unlisted_classes``):
       every class of func, mbist and shift at 0.38 V or less on IOVDD,
       the capture and datapath reset edges at 0.53 V on IOVDD and 0.36 V
       on IOVSS (fast corner), as in release 1.1
   * - 25
     - Release 2.0 at ``ITER`` = 15 with whole 64QAM frames at the peak
       rate: the full LLR ring discards block 1 of the second frame, and
       block 2 comes out descrambled from bit 6,016 of the frame instead of
       12,032 (first byte 0xE6, all four packets sync errors), because the
       descrambler reseeded only on a frame's first block and ran on from
       whatever block it was given last
     - High
     - Each block carries its index in the frame from the demapper, and the
       descrambler starts every block at the state for that place
     - Pin testbench ``ring_overflow`` (two lost blocks, every other block
       exact, ``llr_overflow`` inside each lost block); unit testbench
       ``ts_out`` with a frame missing its block 1
   * - 26
     - Release 2.0: a write of ``CTRL.dp_reset`` or ``MBIST_CTRL.start``
       cleared the SRAM and stream pin registers asynchronously, at
       whatever core edge the reset landed on, so the SRAM pins could change
       0.9 ns before the SRAM sampled them, the stream pins inside the
       receiver's 30 ns, and both groups together. The two output
       multicycle paths rested on pins that change only at their launch
       edges, which the datapath reset broke
     - High
     - The pin registers' clear takes only the chip reset. In a datapath
       reset the SRAM pins rest at the next edge that raises ``sram_clk``
       and the stream pins at the next launch edge. The pin assertions
       behind the multicycle paths now hold through datapath resets
     - Pin testbench ``dp_reset_pins`` (both reset sources at each of the
       eight core edges of a ``ts_clk`` period, every edge judged); unit
       testbench ``ts_out`` at 16 offsets; bounce class ``datapath reset``
       at 0.38 V on the layout of run 025
   * - 27
     - The own check that stood in for the sign-off command's
       ``routing:top_layer`` compared the router's layer settings and read
       no wire, so a signal wire drawn on TopMetal1 by an ECO patch would
       have passed both the check and the pending row
     - Medium
     - ``scripts/check_signal_layers.py`` reads every wire, via and patch
       of the signal and clock nets in the final DEF and fails on any above
       Metal5
     - ``signal_layers`` on the final layout of run 025, and
       ``signal_layers_bad``, which must fail on a copy with one TopMetal1
       wire
   * - 28
     - Release 2.1: a datapath reset whose write took effect one edge
       before the launch of a packet's last byte, or of a first byte other
       than 0x47, left that byte on the stream pins for the receiver, but
       ``PACKETS`` or ``SYNC_ERRORS`` missed it, because the two pulse
       registers behind the counters took the datapath reset while the pins
       take only the chip reset. The output multicycle comments also said
       that the pin assertions ran in every bench run, where the chip and
       pin testbenches are built without assertions
     - Medium
     - The pulse registers take the chip reset, as the pins do. The
       comments name the testbenches that check each pin rule
     - Pin testbench ``dp_reset_counts`` (both targets, write effect two
       edges before, one edge before and at the launch); unit testbench
       ``ts_out`` likewise; unit testbench ``tdi`` with eight datapath
       resets and ``a_pins_on_phase`` enabled
