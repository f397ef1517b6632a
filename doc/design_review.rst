Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. They worked concrete cases
through it and reported faults they could show. Each row gives the failing
case, its severity, the fix now in the specification and the test or run that
covers it. A row whose cover is still open says so.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Contexts 0 (cell 17) and 1 (cell 300) stream in turn. Decoding context
       0 with the last header's cell ID froze SFN bits to wrong values or
       descrambled the payload with the wrong sequence.
     - serious
     - Cell ID and SSB index are context state captured from the first SSB.
       Mask generator, known bits and result descrambling read them from
       there. A later SSB that differs is dropped with a status bit.
     - testbench run ``test=contexts``
   * - R2
     - A 40 ms cell: period 1 is SFN[3:1] = 2, but a fixed 20 ms step
       predicted 1, so combining made every hypothesis worse.
     - moderate
     - Per-context period of 2, 4 or 8 frames. Hypothesis h takes period k
       while h + k f <= 7.
     - testbench run ``test=periods``
   * - R3
     - An Lmax = 8 neighbour in the second half-frame. The half-frame bit
       frozen to 0 excluded the true codeword under every hypothesis.
     - moderate
     - Known flags for SFN[0] and the half-frame bit. Unknown ones are
       decoded as information bits.
     - testbench run ``test=flags``
   * - R4
     - Core reset during a register read. The acknowledge rose again from a
       repeated access and the next read returned stale data.
     - serious
     - The clk side of the handshake is reset only by the register-port
       reset. Requests are held unacknowledged during a core reset.
     - testbench run ``test=core_reset``
   * - R5
     - Trunk gates closed by reset-cleared enables, so gated registers never
       saw their reset. A bank read clock stopped during a decoder load. An
       inferred gate without test enable stopped shifting. ``llr_ready``
       high at the reset edge accepted a beat.
     - serious
     - Gate enables ORed with the synchronized reset. ``scan_en`` on every
       gate's test enable. The decoder load keeps the combiner trunk on.
       ``llr_ready`` and ``res_valid`` gated with the reset.
     - ``make check-reset`` (four-state, RTL and netlist),
       ``make check-scan-shift`` (every chain), sign-off gatesim from random
       starts; testbench run ``test=core_reset``
   * - R6
     - A missed SSB made the next one combine with wrong masks. A ninth SSB
       wrapped to period 0 and overwrote. A first SSB cut at beat 40 left
       stale LLRs.
     - serious
     - Period index register, stepped per SSB and writable. SSBs outside every
       hypothesis dropped with status. START clears the context's words. A
       cut-short SSB is flagged and leaves the context invalid.
     - testbench run ``test=missed``
   * - R7
     - A register write had already started a decode when ``reg_rst_n`` fell,
       so "abandoned without writing" could not hold.
     - moderate
     - An access that reached the core completes there. One still at the port
       is dropped.
     - testbench run ``test=reg_reset``
   * - R8
     - With nothing kept in A0, the sticky flag needed 35 gates and 4 flops,
       and spare flops on gated trunks lost a clear written while the
       combiner was idle.
     - serious
     - Kept per-context clip set pulses and clear strobes, four reserved
       status bits, spare flops near the register block on free-running
       leaves, set wins over clear.
     - A1 respin (``doc/respin.rst``): the flags took 29 spare cells,
       their flops on free-running leaves
   * - R9
     - Two eight-input sorts and a cut missed the two cycles at SS by 921 ps
       in RVT.
     - serious
     - Pairwise rank in the first cycle, registered keep flags, slot
       assignment and fan-out in the second. Metric width 16 bits.
     - placed timing at the slow corner of the selection paths (runs/)
   * - R10
     - At 175 x 135 um the plan's flops and macros gave 67% utilization, not
       52%.
     - moderate
     - Core derived from the first synthesis.
     - ``make check-utilization`` (52.7% at first placement) and
       ``flow/check_floorplan.tcl`` in CI
   * - R11
     - 12 um pair channels left rows under the 14 um minimum.
     - minor
     - Channels of at least 14 um plus halos.
     - ``flow/check_floorplan.tcl`` in CI (rows beside macros) and sign-off
       placement (taps)
   * - R12
     - A 20 um spare grid gave 0.6% of cell area.
     - minor
     - Pitch derived from 2% of cell area, about 11 um.
     - ``make check-spares``: 144 clusters sized for the routed cell area,
       2.41% of it, spacing 11.2 um

Review of the changed architecture
----------------------------------

The decoder's partial sums, the number of LLR update units, the clock gating,
the reset bypass and the decoder SRAM placement changed after the first
synthesis. The changed plan was reviewed in the same way, by a reviewer given
only the requirements and the changed plan.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - C1
     - Inactive paths carry the largest metric. A disagreeing candidate of an
       inactive path would wrap to a small 16-bit metric and push out path 0.
     - serious (as read)
     - None needed. The RTL orders on the active flag before the metric
       (``u_decoder/u_select``), so an inactive candidate is never ahead of
       an active one, and the metric adder never sees 65,535.
     - decoder unit bench (all-zero and saturated channels, L = 4 to 8);
       testbench runs that play the basic case (``test=core_reset``,
       ``test=reg_reset``, ``test=basic +backlog=1``)
   * - C2
     - The A1 sticky flag: if the reserved status bits read constant 0 and the
       read select folds away, A1 needs about 31 gates.
     - moderate
     - The STATUS read select is a kept net (``u_regs/status_read_select``)
       and the clear strobes are kept. Synthesis folded the read-data bits
       into the capture gates, so each flag needs its own read term. A1 took
       29 cells (4 flops, 8 NOR2, 8 AO22, 8 XOR2x2 as repeaters, 1 inverter),
       within 30.
     - A1 respin (``doc/respin.rst``), proved equivalent to the patched RTL
   * - C3
     - A1 may have to change M1 wiring, breaking the empty XOR, if a hook
       net or a spare input is routed on M1.
     - moderate
     - Signals route from M2 up, so M1 holds only cell shapes and pins,
       which the respin does not touch.
     - A1 XOR of the base layers and M1 against A0: 0 differences on 20
       layers (``doc/respin.rst``)
   * - C4
     - A register request forwarded just before a core reset is written into
       a register file held in reset and acknowledged during the reset.
     - moderate
     - None needed. The clk side performs an access only while the
       synchronized core reset is released (``u_regs``), so the request waits
       and is served after the reset.
     - testbench run ``test=core_reset``; register unit bench (16 requests
       raised early in a reset)
   * - C5
     - Only the three coarse gates exist, although the requirements ask for
       clock gating throughout. Decision, metric and queue flops are clocked
       on every decoder cycle.
     - moderate
     - Synthesis infers fine gates (903 of them) and their test enables are
       connected to ``scan_en`` before stitching.
     - scan shift check through every chain; idle power check
   * - C6
     - The plan would need eight asynchronous-reset flops if the resets
       crossing into the other domain were reset synchronizers.
     - minor
     - None needed. Those two crossings are plain two-stage bit
       synchronizers of the already synchronized resets, made of scan flops
       in the chains. Since S4 the reset synchronizers are plain scan flops
       on the chains as well.
     - scan chain check (chain membership)

Second review of the plan
-------------------------

A second reading of the plan against the requirements gave five more cases.
Each was turned into a directed test or check and run on the design of
commit 4d7c444 before any change. Four failed there and were fixed at their
cause. The third held, because signals were already kept off M1.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - S1
     - A START of context 0 during a DECODE of context 0 cleared the banks
       between two hypotheses' loads, so the later hypotheses decoded cleared
       words or the next cell's LLRs and were queued as results of the old
       command, one of them with ``res_crc_ok`` = 1.
     - serious
     - The combiner holds a start of the context that the decoder serves
       while the decoder still owes a load of its command. Each hypothesis
       takes its scrambling bits with its load. ``clear_busy`` stays set
       meanwhile, and firmware waits for it before sending the new cell.
     - testbench run ``test=orderings`` (START during a decode, every result
       of the old cell, ``clear_busy`` until the last load, an SSB of the new
       cell meanwhile dropped as a mismatch)
   * - S2
     - A decode before any SSB, or of blanked SSBs, gave the all-zero path,
       which passes CRC24C because the CRC has no initial value: one
       hypothesis returned ``res_crc_ok`` = 1 with metric 0.
     - serious
     - The decoder notes during the load whether any channel LLR is nonzero
       and clears ``crc_ok`` otherwise. The model does the same.
     - testbench run ``test=saturate`` (a just-started and a blanked
       context, every result with ``res_crc_ok`` = 0)
   * - S3
     - A signal wired on M1 (a tie-off or a net that A1 cuts) would make the
       A1 XOR through M1 non-empty or short two drivers.
     - moderate
     - None needed. Signals route on M2 to M7 and M1 holds only cell shapes
       and VIA12 enclosures inside the pins. A1 routes its changed nets on M2
       and above and keeps every other wire.
     - ``make check-signal-layers`` (0 M1 wires), A1 XOR of the base layers
       and M1
   * - S4
     - The reset synchronizers asserted asynchronously, so ``llr_ready``,
       ``res_valid`` and the synchronous-reset inputs of running registers
       changed between clock edges, inside their neighbours' setup window.
     - serious
     - Both synchronizers sample the reset pin on every edge. A reset pin is
       held at least four cycles of its clock, with the clock running.
     - every testbench run (port outputs change only at their clock's rising
       edges), ``test=core_reset`` and ``test=reg_reset`` (pins asserted
       mid-cycle)
   * - S5
     - A DECODE request held high through a register-port reset was taken
       again after the reset, so the decode ran twice and
       ``decode_rejected`` was set. Waiting for a rising edge instead would
       hang the initiator.
     - moderate
     - The port drops a request that is high when its reset asserts and
       takes the next only after ``reg_req`` has been low. The initiator must
       withdraw an outstanding request at that reset. ``reg_ack`` follows
       ``reg_req``, so a request withdrawn in the reset's first edges gets
       no acknowledge.
     - testbench run ``test=reg_reset`` (held requests before and after the
       acknowledge, an access in the first cycle after)

Review of the release candidate
-------------------------------

A review of what had landed, before release 1.0, gave three findings. None
changed the design.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - finding
     - severity
     - fix
     - covered by
   * - V1
     - The README's layout picture showed signal routing over everything,
       so banks, decoder SRAMs, clock gates, unit regions and pin sides could
       not be told apart at the README's width.
     - minor
     - The picture is drawn from the final DEF with routing left out, macros
       outlined and labelled by group, standard cells shaded by top-level
       unit, the coarse clock gates marked and the pin sides named.
     - ``make picture``
   * - V2
     - An SSB of another cell arriving while a START of the decoded context
       waits was specified as dropped, but no test drove it.
     - moderate
     - None needed in the design. The directed case passed on the RTL as it
       stood, and fails on a copy that accepts the early SSB.
     - testbench run ``test=orderings``
   * - V3
     - The integration notes gave the block's hold margin only as the flow's
       repair setting, while a top reads hold inside a block a few ps worse
       in flat timing.
     - minor
     - The notes give the sign-off slacks of both revisions (hold +3.5 ps at
       the fast corner) beside the clock latency, and say how the views were
       timed.
     - integration notes, Clock tree

Review of the release 1.1 plan
------------------------------

The plan for release 1.1 (scan order by clock tree and hold recovery) was
reviewed with three findings, which the layout now answers.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - finding
     - severity
     - fix
     - covered by
   * - T1
     - The kit's scan flip-flop has QN only, so a scan hop loads the
       launching flip-flop's functional net. After the reorder every such net
       changes, and the survivor selection's two-cycle paths move.
     - moderate
     - The order stage times setup before and after the reorder, repairs
       slew and setup on the new loads, and only then hands over to the hold
       stage. In run 22 the reorder took setup from +45.8 to +31.7 ps and the
       repair brought it to +51.7 ps (selection +50.5, +52.1, +52.1 ps).
     - order stage log and ``setup_selection_*`` reports of run 22, then
       sign-off setup of A0 and A1 (``runs/scan_order_hold.rst``)
   * - T2
     - One INVx1 was read as a single clear strobe shared by all contexts.
     - none
     - No fault: the four strobes are nets of their own and the inverter
       drives a term they share. A0 now gives the four strobe NOR2s the x2
       size and the shared term's inverter the x3 size, since A1 loads them
       and cannot resize them. The respin notes name 1.0's worst A1 path
       stage by stage.
     - A1 testbench run ``test=flags``, A1 sign-off setup
   * - T3
     - Giving ``shift`` the functional crossing exceptions would drop hold on
       the register port crossings, which the capture cycle after a shift
       exercises.
     - serious
     - Withdrawn before design. The shift constraints keep timing ``clk`` and
       ``reg_clk`` in phase with no exception. Before repair, 38 crossing
       paths missed hold there (``runs/hold_paths_1_0.rst``), and the hold
       repair pads them.
     - sign-off hold in ``shift`` at the fast corner, ``check-scan-shift``

Review of the macro clock branch
--------------------------------

Feeding the macro clocks from a branch of their own changes the clock plan,
so the change was given to a fresh reviewer with the requirements and the
plan alone. Five findings came back.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - finding
     - severity
     - fix
     - covered by
   * - M1
     - The branch's root buffer is added to the coarse gate's output after
       the tree is balanced. The combiner trunk moves about 23 ps later than
       with no macro load on it, which every path between that trunk and
       the others sees.
     - moderate
     - The shift is uniform over the trunk (spread 12.6 ps in run 22). A
       larger coarse gate before the tree (run 21) cost 48 ps of routed
       setup and added hold cells, so the ICGx1 stays. Cross-trunk paths are
       timed by sign-off on both revisions.
     - sign-off setup and hold of A0 and A1 on run 22
   * - M2
     - The decoder memories are clocked ahead of their flip-flops too, with
       no setup figure for their pins.
     - moderate
     - Their input and output paths are timed with the rest. On run 22 at
       the slow corner, on the flow's wire estimate, the decoder memories'
       inputs keep 716 ps of setup slack or more and their outputs 788 ps,
       and the register files' 467 and 828 ps.
     - sign-off setup on run 22; ``runs/scan_order_hold.rst``
   * - M3
     - The macro lead is a designed offset, but no document states it, and
       the combiner's sinks now span a wider range than in 1.0.
     - moderate
     - The integration notes state the lead and its range at the slow and
       fast corners, and give the flip-flops' insertion apart from the
       macros'. Since release 1.2 the own clock-tree check also holds every
       macro clock pin's lead on its trunk's flip-flops to 0 to 160 ps at
       the slow corner and 0 to 110 ps at the fast one, in both grades.
     - integration notes, Clock tree; ``check-clock-tree`` log
   * - M4
     - The counts of hold cells at SRAM pins in the plan and in the change
       came from different rules, and the lead was given at the slow corner
       only.
     - minor
     - Every count in the 1.1 records comes from ``check-hold-cells``, on the
       release 1.0 netlist and on each run. The lead at the fast corner is
       in the integration notes.
     - ``runs/hold_cells_1_0.rst``, ``runs/scan_order_hold.rst``
   * - M5
     - The chain cut could end a chain on a synchronizer's first stage.
     - minor
     - The order stage swaps such a last flip-flop with the one before it,
       as the stitching did, and keeps 1.0's eight chains and their lengths
       (seven of 1,349 or 1,350 on ``clk`` and 81 on ``reg_clk`` in run 22).
     - ``check-scan-shift``, sign-off crossings

Review of the 900 MHz grade plan
--------------------------------

The plan for the 900 MHz speed grade was reviewed with the requirements and
the plan alone, and three findings came back. Each row gives the run or
check that now covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - finding
     - severity
     - fix
     - covered by
   * - G1
     - A 900 MHz fix placed in a script that the 800 MHz levels also run
       (east placement of ``u_results``, SLVT, gate sizes) would change the
       released A0, whose masks A1 is a metal change to. An RTL change for
       both grades would do the same and undo the two selection cycles.
     - serious
     - The RTL is the same for both grades. Every 900 MHz setting lives in
       ``flow/grade_900.tcl``, which only ``GRADE=900`` reads, and a shared
       script takes a new step only through a setting whose 800 MHz value
       gives release 1.1's commands. A difference in the 800 MHz layouts is
       a build fault.
     - ``make signoff``: the 800 MHz A0 and A1 final DEF compared with a
       rebuild of release 1.1 and its recorded checksums byte for byte, GDS
       by XOR on every layer (``runs/grade_900.rst``)
   * - G2
     - A1's new logic is spare cells of fixed size and threshold, and its
       loads are absent from A0's netlist, so an A0 closed alone at 900 MHz
       could leave A1's strobe, set-pulse and tie paths failing with no fix
       left.
     - moderate
     - The unchanged respin ran on the first routed 900 MHz A0 (run 24), and
       A1 was timed at 1.111 ns before A0's settings were final. A1's hook
       paths are a class of the endpoint table, each hook net is reported
       with its driver, load and slack, and A0 is also timed with
       ``tie_agree_first`` held at one.
     - A1 timing table of run 24 in ``runs/grade_900.rst``;
       ``pbch_decoder_900_a1`` sign-off slack
   * - G3
     - The plan's standard-cell area target for 900 MHz (8,000 um2) was
       looser than release 1.1's 7,750 um2, which the plan also kept.
     - minor
     - One target, 7,750 um2, in the limits of both 900 MHz levels.
     - sign-off goal ``cell_area_um2`` on ``pbch_decoder_900`` and
       ``pbch_decoder_900_a1``

Review of the compact derivative plan
-------------------------------------

The plan for release 1.3, a derivative of the 800 MHz A0 and its A1 in at
most 20,700 um2, was reviewed with the requirements and the plan alone, and
four findings came back. Each row gives the run or check that now covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - finding
     - severity
     - fix
     - covered by
   * - D1
     - At the die goal, cells, taps and macros fill 66% of the core at first
       placement, but the own utilization check had 52 +- 2% written into
       it, so ``make signoff`` would fail the derivative by 12 points. A
       figure read by the CI floorplan check alone would pass CI and fail
       only at sign-off.
     - serious
     - Neither target changes. 52% is the released levels' outline, which
       they keep, and the derivative's outline has its own 66 +- 2%. The
       utilization check takes each level's planned figure from its settings
       (the released levels' commands are unchanged), and on the derivative
       it must also fail when judged by the released settings.
     - ``check-utilization`` on every level in ``make signoff`` (65.5% on
       the derivative); its failing run against 52% in
       ``runs/floorplan_compact.rst`` and in ``check-bad-inputs``
   * - D2
     - A settings file alone cannot make a new arrangement. The released
       floorplan stage would meet a 175.0 um north edge in a 161.6 um core
       and widen the core past the die goal, and the floorplan check has the
       released arrangement written into it. Editing those scripts changes
       what the released levels run.
     - moderate
     - The derivative has a floorplan script (``flow/floorplan_compact.tcl``)
       and a floorplan-check table (``flow/check_arrangement_compact.tcl``)
       of its own, selected with its settings and build folders. The
       released levels keep their stages, and their final DEF and GDS are
       compared with release 1.2's.
     - ``make signoff`` (``release-compare``); the 800 MHz and 900 MHz A0
       and A1 rebuilt equal to release 1.2's checksums
       (``runs/compact.rst``); the compact floorplan check in CI
   * - D3
     - Letting the four released levels keep release 1.2's verdicts on a
       byte-for-byte layout would skip the bench, mutants, coverage, lock
       and equivalence checks that the sign-off command also runs.
     - moderate
     - The release gives SIGNOFF PASS with the release bars at all six
       levels on the files of one commit, with the runs scheduled against
       the machine's memory (about three at once).
     - the six release verdict lines of release 1.3's record
   * - D4
     - The plan's core of 161.9 x 124.1 um gave a die of 20,714 um2, over
       the goal, and four fifths of 25,834.7 um2 is 20,668 um2.
     - minor
     - The core is derived from the die goal on the row and site grid: 460
       rows of 2,993 sites, 161.622 x 124.2 um, and a die of 20,695.5 um2.
       The north edge of the released arrangement is 13.4 um too wide.
     - sign-off goal ``die_area_um2`` on ``pbch_decoder_compact`` and
       ``pbch_decoder_compact_a1``; the floorplan stage's log

Review of the compact derivative's floorplan
--------------------------------------------

The derivative's floorplan, as the specification and the trial record
describe it, was reviewed again with the requirements alone, and eight
findings came back. Each row gives the answer and what covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - finding
     - severity
     - answer
     - covered by
   * - C1
     - The requirements ask for 52% starting utilization, and the derivative
       plans 66 +- 2%. No outline near 80% of the released area can meet
       52%: even 54% needs a die of about 25,000 um2.
     - serious
     - Not changed. The release 1.3 plan sets the derivative's planned
       figure by its die goal (row D1), and the README lists 65.5% against
       the derivative's own 66 +- 2%, beside the released 52%. The departure
       from the requirements' 52% is stated there plainly.
     - ``check-utilization`` on every level; the failing run against 52% in
       ``runs/floorplan_compact.rst`` and ``check-bad-inputs``
   * - C2
     - The pin-edge spans did not follow from the halos, the lane fill was
       given over the whole gap, and a 260-site row was dropped although it
       meets the 14 um setting.
     - moderate
     - The spans include two 0.54 um keep-outs besides the 1.458 um halos
       (15.31 um for an 11.34 um lane, measured), the record now gives lane 3
       at 54% of its free width, and the lane width comes from the rows that
       tapcell kept in the trials, not from the setting alone.
     - the floorplan check's lane-row rule (seen to fail at 11.124 um);
       ``flow/unit_areas.py``
   * - C3
     - The released grid is reused with no IR figure, while each micron of
       rail carries about 1.5 times the current.
     - moderate
     - Sign-off's static IR check on both compact levels judges the drop
       per rail. The grid changes only if it fails.
     - sign-off ``ir`` on ``pbch_decoder_compact`` and
       ``pbch_decoder_compact_a1`` (``runs/compact.rst``)
   * - C4
     - The choice was made on A0's global routes alone, while A1 can only
       rewire spare cells and its hooks sit in the denser selection and
       lanes.
     - moderate
     - The respin ran unchanged on the first routed compact A0, before any
       setting was final, and routed with 56 nets rewired, XOR empty and
       every hook at +195 ps or more.
     - ``runs/baseline_compact.rst``; A1 sign-off
   * - C5
     - The east strip was sized for rows that it cannot hold, and the
       hottest tile marked as over the strip lies over mem c.
     - minor
     - mem c faces west, so its halo is not in the strip, but the strip is
       10.5 um inside the keep-out and keeps no rows. The documents now say
       so: the strip carries the east pins' wires, and the results and
       register-port cells sit above and below mem c. The tile label is
       corrected.
     - layout picture of the derivative; port-class slack in
       ``runs/baseline_compact.rst``
   * - C6
     - The released table gave about 6,880 um2 of cells where the floorplan
       stage measures 6,653.2 um2, and the trial record called the macros
       "taps and macros".
     - minor
     - Both tables now give the measured areas, with taps apart.
     - floorplan stage log; ``check-utilization`` log
   * - C7
     - The released floorplan sketch showed mem a and mem c side by side.
     - minor
     - The sketch now shows mem c under mem a, as built.
     - released floorplan check (``flow/check_arrangement.tcl``)
   * - C8
     - The trial slacks rest on typical-only SRAM views, and the record did
       not say what the trials left unrun.
     - minor
     - The record marks them as estimates and lists what ran only on the
       chosen arrangement.
     - ``runs/floorplan_compact.rst``

Review of the release 1.3.1 plan
--------------------------------

The plan for release 1.3.1, which changes no layout and makes one
unattended ``make signoff`` run sign off all six levels, was reviewed with
the requirements and the plan alone. Twelve findings came back. Each row
gives what now covers it, or says that it stays open.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - finding
     - severity
     - fix
     - covered by
   * - U1
     - Nothing showed that the checksum list came from release 1.3 rather
       than from the tree that ran its generator, and byte equality depends
       on the tool versions.
     - risk
     - ``make layout-sums`` wrote the list from the build of release 1.3's
       clean clone (commit e86f0f9), and the same twelve checksums came from
       three more builds made at other times. The tool versions are those of
       ``tools/README.rst``. A new tool version needs the list written again
       from a build of the release commit, confirmed by a second build.
     - ``runs/signoff_schedule.rst``; ``release-compare`` in the release run
   * - U2
     - A differing checksum must fail the run, and the comparison belongs to
       the layout phase, before any sign-off verdict.
     - gap
     - ``release-compare`` ends the layout phase, and a failure there stops
       ``make signoff`` before the sign-off runs. Only then is release 1.3
       rebuilt from its commit in a work tree and compared by XOR on every
       layer. A clone without that commit fails at ``git worktree add``,
       which was not tried.
     - the run of ``release-compare`` with one checksum altered
       (``runs/signoff_schedule.rst``)
   * - U3
     - The record check compares figures, not layouts, so a moved layout
       with unchanged figures could take the release bars.
     - risk
     - The sign-off phase starts only after every final DEF and GDS has
       matched release 1.3's checksums, so each release verdict stands on
       exactly the recorded layout. A run with the release bars runs every
       check of a whole run (29 and 30 passed).
     - phase order in ``verify.mk``; the release run
   * - U4
     - The plan does not say what happens when a step fails mid-run.
     - gap
     - Inside a phase the other steps run on (``make -k``), nothing is
       retried, and a failed phase ends the run with a non-zero status before
       the next phase. Every step's exit status is in the step table. The
       verdict summary is printed only when every phase passed, and no record
       of a failed run is written by the run itself.
     - ``signoff-phases`` in ``verify.mk``; open for the record of a failed
       run
   * - U5
     - A sampled resident size misses short peaks, a per-process maximum
       undercounts side-by-side checks, and files in memory do not show.
     - risk
     - The sampler sums the proportional set size of the whole process tree
       about once a second. The build and scratch folders lie on disk. A
       peak shorter than a sample can still be missed; the kernel's
       high-water mark of a control group was not used.
     - ``flow/measure.py``; the 25% margin of ``runs/signoff_schedule.rst``
   * - U6
     - Peaks depend on the thread count, the level and the machine, and the
       margin had no figure.
     - risk
     - Thread counts are pinned in ``verify.mk``, every level's sign-off run
       is measured in the release run's table, and the margin is 25% of the
       machine (11.8 GiB). The run does not read the free memory at its start.
     - step table of the release run (``runs/signoff_schedule.rst``); open
       for a check of free memory at the start
   * - U7
     - CI's parallel early flows could meet a ``make signoff`` run on the
       same machine.
     - risk
     - CI runs on its own machine at a landing. On this machine CI was
       measured only after the release run had ended, and the README says to
       run neither beside the other.
     - ``runs/ci_time.rst``
   * - U8
     - The requirements ask for the early sign-off on every level, the A1
       levels included, on the placed design or the synthesized netlist.
     - gap
     - Not done. CI runs the early sign-off on the three A0 levels, on their
       stitched placements. Each A1 configuration includes the list of nets
       that the respin rewires, which only the respin on the routed A0
       writes, and an early run on an A1 level's synthesized netlist was not
       tried.
     - open (README)
   * - U9
     - The own checks are run per grade, on A0, while each A1 level has
       checks of its own (scan shift through the rewired spares, reset), and
       the hand-off must be in the run.
     - gap
     - The hand-off (databases, DEF, GDS and views of both revisions, the
       spare-cell maps and the XOR results) is the run's last phase. The own
       checks run on each grade's A0 only. The A1 levels rely on their
       sign-off runs, the XOR through M1 and the respin's equivalence proof.
     - ``make handoff`` in ``make signoff``; open for the own checks of the
       A1 levels
   * - U10
     - Thread counts, stage tables or a launcher could carry tool names
       outside ``tools/`` or become a wrapper of the sign-off command.
     - risk
     - Thread counts are make variables, the layout's threads are set in
       ``tools/tools.mk``, and the step tables name each tool by the kind of
       step it runs. The sampler starts the sign-off command unchanged,
       passes its exit status on, and neither reads nor judges its output.
     - ``tools/process_names.tsv``; ``flow/measure.py``
   * - U11
     - Deciding in advance that the three traces change no layout could hide
       a sign-off fault.
     - risk
     - The traces found no fault of a released level. The IR figures appear
       to charge each macro its Liberty power and the stated estimate
       together, which errs on the safe side. No released row piece was
       dropped, and lane rows are tied by end caps within 18 um, inside the
       25 um tap distance.
     - ``runs/trace_compact_ir.rst``, ``runs/trace_tap_rows.rst``,
       ``runs/trace_macro_clock_lead.rst``
   * - U12
     - GDS headers usually carry write times, so the checksum may need the
       XOR fallback.
     - note
     - The GDS writer is byte-stable here: four builds at different times
       gave the same checksums. The XOR on every layer runs only where a
       checksum differs.
     - ``runs/signoff_schedule.rst``

Review of the register-port reset change
----------------------------------------

The change that keeps an access waiting in the core through a register-port
reset, and the document changes made beside it, were reviewed with the
requirements and the changed specification and interface document alone.
Nineteen findings came back, grouped here. Each row gives what now covers
it, or says that it stays open.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - finding
     - severity
     - fix
     - covered by
   * - P1
     - Keeping an access that waits behind a core reset contradicts the
       row that drops a waiting access where both resets overlap, since a
       port reset during that wait is such an overlap.
     - conflict
     - The keeping rule names only a pending START or CTX_PERIOD write. No
       state can survive both resets and also be defined after power-up, so
       the overlap drops the access, as the reset table says.
     - unit test of the register block (core reset around the port reset)
   * - P2
     - The both-resets outcome stood only in the specification.
     - gap
     - The interface's row on a register-port reset during a handshake
       refers to the specification's reset table for an overlapping core
       reset.
     - interface document, where requests meet
   * - P3
     - "Asserted in the same clk cycle" had no pin-level meaning.
     - gap
     - The row now speaks of the two synchronized resets asserted together
       in clk, and states that pins low together for at least four reg_clk
       cycles always give that overlap. A shorter overlap of the pins may
       keep or drop the access.
     - reasoning from the synchronizer latencies; no test of a short
       overlap (open)
   * - P4
     - Pins released at their minimum widths need not overlap in clk, and
       the waiting-access flag would then start unknown.
     - conflict
     - The integration notes require both pins low together for at least
       four reg_clk cycles at power-up.
     - testbench bring-up and the reset check hold both pins low together
       for longer; sign-off's runs from random starts and from all ones
   * - P5
     - The waiting-access flag resets from neither reset alone, against the
       rule that every register resets from its domain's reset.
     - risk
     - It resets in clk from the core's synchronized reset together with
       the register-port reset after its existing two-stage synchronizer
       into clk, which sign-off's crossing check already lists.
     - sign-off, crossings
   * - P6
     - A core reset alone while a kept access waits had no stated outcome.
     - gap
     - The core reset clears the pending START, and the kept access is then
       performed after the reset, as the core reset's row says of every
       access not yet performed.
     - not tested (open)
   * - P7
     - A second register-port reset while a kept access waits.
     - gap
     - A request raised after the first reset is not passed to the core
       while the kept access waits, so the second reset drops it and the
       kept access still runs.
     - not tested (open)
   * - P8
     - The order of the kept access and a new request, and the length of
       the wait, stood only in the specification.
     - gap
     - The interface's row now says that a new request is passed to the
       core only after the kept access has run, and the row on a START
       behind a pending one says that the wait has no bound of its own.
     - unit test of the register block (order and read data)
   * - P9
     - "Access in the first cycle after either reset: served normally" did
       not allow for a kept access.
     - conflict
     - The row now says the access is served after any access that the core
       kept.
     - interface document, where requests meet
   * - P10, P13
     - The initiator cannot tell whether its access was kept or dropped, and
       the firmware notes did not say what changed.
     - gap
     - The integration notes say that a register-port reset does not cancel
       a START or CTX_PERIOD write that reached the core, and that firmware
       reads CTX_STATE or clear_busy back instead of writing it again.
     - integration notes
   * - P11
     - The acknowledge between the fall of the reset pin and the
       synchronized reset.
     - note
     - The port acknowledges only a request still held at its edge, and the
       initiator drops its request as the pin falls, so no acknowledge
       rises after that.
     - testbench assertion on the register handshake
   * - P12
     - Where the kept access's address and data live, since the initiator
       drives new values after the reset.
     - risk
     - The core captures address, data and direction into registers of its
       own when it takes the access, so later values at the port do not
       reach it.
     - unit test of the register block (commands taken with their own
       values)
   * - P14
     - The verification plan's new phase left out the START written to hold
       one pending, and checks only the end state at the ports.
     - gap
     - The phase's description now names that START. The ordering is
       checked in the unit test, not at the block's ports.
     - testbench run ``test=reg_reset``; port-level ordering open
   * - P15
     - The specification counted the decode "to the result" while the
       interface now counts DECODE_CYCLES to the final choice.
     - conflict
     - The specification's sentence now ends at the final choice. The
       5,730 cycles of the speed-grade table are the testbench's figure
       from the ports, which includes the cycles up to the result.
     - specification, decoder cycle budget
   * - P16
     - Clears and loads that follow each other have no figure beyond "low
       throughout".
     - note
     - None. The interface gives the single figures only.
     - open
   * - P17
     - The interface does not say that a dropped SSB is never shown as in
       progress in CTX_STATE.
     - note
     - None. The rule stands in the specification.
     - open
   * - P18
     - "Read value from before the write" is unclear for a write that
       waited behind a pending one.
     - note
     - None. The read value is the one the register holds when the write is
       performed.
     - open
   * - P19
     - START with DECODE and a mask of 0.
     - note
     - Consistent: command_error is set whatever the mask.
     - none needed
