=============
Design review
=============

The findings DR1 to DR7 come from a review of the plan against the
requirements, in which concrete cases were worked through the plan and its
budgets were recomputed. Only faults that a failing case could show are
listed. R1 to R3 were found afterwards by reading the plan and the
requirements while the behavioural rules were written down, and C1 and C2, in the
shift-mode constraints, were found after run r05. Every fix below is in the
*limavady-pme specification* or the *pme interface*, and for C1 and C2 also in the
constraints and the flow. Any later change to the architecture gets the same review.

Every covering run below is part of the closing whole sign-off run r06 on the
frozen RTL and its layout, except the four-state reset simulation of DR5,
which ``make test`` runs. The testbench runs and sign-off checks that cover
DR1 to R3 also passed in the earlier whole sign-off run r05. The shift-mode
constraints that cover C1 and C2 are first used in r06, so they count as
covered only once r06 has passed. The testbench runs are named by their plusarg.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 34 22

   * - id
     - failing case
     - severity
     - fix in the design
     - covered by
   * - DR1
     - Two slices of different widths back to back (2048 then 8, or 2048 then
       1920). Settings that change at the next slice start reach the old
       slice's last pair while it is still being read, so its blocks are lost,
       misformed, costed with the wrong ``LAMBDA`` or matched against a cleared
       history.
     - high
     - Each line pair carries a tag from its ``pix_sos`` pixel (width, first and
       last pair, coding settings), and the reader drains it with that tag. The
       history is cleared at the ``blk_first`` block's match. APPLY moves a set
       of registers as one.
     - ``+test=slices``
   * - DR2
     - After a core reset alone, a toggle receiver reset to 0 misses a request
       whose toggle is also back at 0, so the core runs on reset values while
       the registers read back the programmed ones. A resend alone still lets a
       ``pix_sos`` pixel in before the set lands. A fabric reset during a
       transfer can change the data inside the capture window.
     - high
     - Four-phase request and acknowledge, with the data in a crossing register
       that no reset changes. The core's configured flag is cleared by
       ``rst_n`` and the ``hclk`` side resends while it reads low.
       ``pix_ready`` stays low until a set has landed with ``ENABLE`` set. A
       fabric reset alone never changes the core's configuration.
     - ``+test=core_reset``, ``+test=fabric_reset``
   * - DR3
     - ``rst_n`` falls just after an edge with ``pix_valid`` high. A
       synchronously reset ``pix_ready`` is still 1 at the next edge, so a pixel
       is handed over while the writer is in reset. ``blk_valid``,
       ``mode_valid`` and ``fifo_valid`` do the same, for the whole reset if
       ``clk`` stops.
     - high
     - The four handshake outputs are ANDed with the asynchronously asserted
       synchronized reset after their flip-flops, on a path bounded by a
       maximum delay. ``nbr_valid`` is ignored during reset.
     - ``+test=core_reset``
   * - DR4
     - A master starts a NONSEQ in the first cycle after ``hresetn`` rises. A
       slave held in reset by a two-flop synchronizer answers OKAY and loses
       the write.
     - high
     - The slave uses ``hresetn`` directly as a synchronous reset, which is
       allowed because the fabric releases it synchronously, and takes no
       transfer while it is low.
     - ``+test=fabric_reset`` and, for the first cycle after ``rst_n``,
       ``+test=core_reset``
   * - DR5
     - A clock-gated register with a synchronous reset never sees the reset,
       because its load enable is 0 during reset. History valid bits stay
       unknown at power-up, and after a core reset alone the first block
       reuses a stale entry.
     - medium
     - Every clock gate's enable includes its group's reset and clear.
     - The four-state reset simulation (``make reset-x``) and
       ``+test=core_reset`` with a full history. The four-state runs of the
       bench failed here once, on unwritten history colors, before the fix
       recorded in run r03
   * - DR6
     - The north row (eight pairs of 43.4 um, a pixel gap and two FIFO macros
       with no pin channel) is 453 to 459 um against a 458 um core, and 18 to
       24 um too long at ``HISTORY_DEPTH`` 16.
     - high
     - Pair channels of about 7 um, ``pix_`` pins over a pair channel, and one
       30 um channel between the FIFO macros. The row is about 420 um plus
       halos, so the core must be at least 430 um wide, which needs about
       4,900 um2 of cells.
     - First floorplan and global route (r02, r04): the row with 2 um gaps
       between pairs is 437.8 um against a core of 476.3 um
   * - DR7
     - At RVT the cost unit needs about 1,865 ps in two cycles that give 1,502,
       and a radix-2 minimum tree puts three 270 ps levels in one stage. The
       commit moves to cycle 14 at depth 48, or 15 if the distance stage
       splits, which breaks the limit of 14.
     - medium
     - Three cost cycles with the commit at 13, the history-independent
       candidate computed during cycles 6 to 8, radix-4 minimum nodes. A
       further stage, if needed, comes from reading the palette input two
       cycles early.
     - Trial synthesis and placement (r01, r02), setup +20.1 ps at sign-off
       (r05) with 20.9% SLVT, and ``+test=workload`` for the bus to commit
       latency (13 cycles)
   * - R1
     - A core reset mid-slice leaves the writer with pixels that arrive before
       the next ``pix_sos``, and their handling was open.
     - medium
     - They are accepted and discarded with SOS_MISSING until a ``pix_sos``
       pixel, which starts line pair 0.
     - ``+test=core_reset``
   * - R2
     - The automatic resend could deliver a set that software never applied:
       the random crossing register after power-up, or a half-written set after
       a core reset.
     - high
     - An APPLIED flag in the ``hclk`` domain, cleared by ``hresetn`` and set
       by an apply. The resend happens only while it is set, and always from
       the crossing register.
     - ``+test=core_reset``, ``+test=fabric_reset``, ``+test=registers``
      
   * - R3
     - The history update left open the order of a block's colors and the case
       of two equal new colors, so the model and the RTL could disagree.
     - medium
     - Move to front of the reconstructed values from the last color to the
       first, each removing an equal entry before it is inserted. The
       specification gives the closed form.
     - ``+test=history``
   * - C1
     - In scan shift mode the constraints bounded every port like an
       asynchronous input, with a maximum delay of one functional period and
       no hold check, and held ``scan_en`` by case analysis. Three things were
       then checked nowhere: the hold of each ``scan_in`` bit into the first
       flop of its chain, the path from each chain's last flop to ``scan_out``
       against the tester's strobe, and the arrival of ``scan_en`` at the
       ``SE`` pin of every scan flop and clock gate within one shift cycle. For
       example, the tester changes ``scan_in[3]`` just after a shift edge, and
       with about 237 ps of clock insertion the new bit can reach the first
       flop of chain 3 inside its hold window without showing in any report.
     - medium
     - The specification gives the tester's timing of the scan ports, counted
       like every port budget from the mean clock arrival at the registers.
       ``scan_in`` and ``scan_en`` change 0.5 to 1.5 ns after the shift edge,
       and ``scan_out`` is strobed 8.0 ns after it with a 0.5 ns window, so
       it must be stable by 7.5 ns. The shift-mode constraints time
       ``scan_in`` and ``scan_out`` as ports clocked by their chain's clock
       (chain 0 on ``hclk``, chains 1 to 15 on ``clk``) with their hold checks
       kept, and time ``scan_en`` to every ``SE`` pin on both clocks.
       The functional ports keep their functional budgets in shift mode, so
       that no path from them is taken as asynchronous. ``test_mode`` and
       ``rst_n`` stay under case analysis, because the tester holds them still
       while it shifts.
     - Shift-mode setup and hold at the slow and fast corners in the closing
       whole sign-off run (r06)
   * - C2
     - Found while C1 was fixed. With ``scan_en`` timed in shift mode, its
       port drove an inverter chain with no buffer of its own, because the
       placement stage buffers only ports that are not under case analysis,
       and ``scan_en`` is held at 0 there. Its input delay on ``hclk`` also met
       the 943 ps bound between the clocks on its way to the ``clk`` flops.
     - low
     - The placement stage lifts the case on ``scan_en`` while it buffers the
       ports. In shift mode the bound between the clocks starts at the
       registers only, because the tester launches ``scan_en`` on the edge that
       both clocks share there.
     - The ``electrical`` check (port buffers) and shift-mode setup in r06

The remaining runs, ``+test=neighbor`` and ``+test=fifo_full``, cover the
neighbor cost window and a full FIFO, which the review did not raise as faults.

Release 1.1
===========

Release 1.1 shares the matcher and the cost unit's distortion over the edges
that the earlier line-store read gives, and gates the SRAM clocks. Its plan was
reviewed the same way before its RTL was written, against the requirements and
the changed specification only. A1 to A3 were found in the first plan for the
release, and B1 to B6 in the review of the changed specification. The
covering runs are named in the release 1.1 run records.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 34 22

   * - id
     - failing case
     - severity
     - fix in the design
     - covered by
   * - A1
     - The testbench holds ``mode_valid`` at exactly edge 13 and read to bus
       may be 3, so only two edges are gained. A matcher at one color a cycle
       puts color 3's minimum at edge 9 and ``mode_valid`` at 14, and every
       block fails with "expected 13 cycles after blk_valid, got 14". A
       second pass of the palette costs about four edges more.
     - high
     - Every shared stage fits edges -1 to 12. The matcher takes two colors a
       cycle (one edge) and the cost unit measures the distortion once after
       the reuse decision (one edge). The palette keeps its five edges. The
       cycle table gives the cost of each in edges.
     - ``bus_to_commit_cycles`` of 13 on every block in every testbench run,
       and the placed cell count against the estimate
   * - A2
     - A history that took its compares from the matcher misses a new color
       whose reconstruction equals valid entry E at a distance above
       ``THRESH``. The update inserts E at the front and keeps the old E, the
       16th entry is lost and the next block codes wrong indices. Two new
       colors with one reconstruction are inserted twice.
     - medium
     - The history keeps its own exact compares of the candidates and the
       reconstructions against the entries.
     - The locked runs, with about 600 blocks of the first kind (nearly all
       in ``+test=history``) and 60 of the second on which a later block
       depends, counted on the reference model, and ``+test=recon_equal`` for
       new and reused colors that share one reconstruction, which the locked
       runs did not reach
   * - A3
     - The row width of 437.8 um counted seven 2 um gaps and left out the one
       before the FIFO pair. At 5,700 um2 of cells the derived core is
       439.1 um wide, short of the 439.9 um row, so the FIFO pair abuts the
       last line-store pair and the macro placement is illegal.
     - medium
     - The row is 439.9 um. The floorplan takes the larger of the derived
       core width and the row width read from the macro views, and the
       floorplan check holds the core to the row.
     - The floorplan check at the release 1.1 outline, and its case with a
       core narrower than the row
   * - B1
     - The specification gave release 1.0's frozen outline (476.28 x 95.04 um)
       next to a release 1.1 synthesis of about 7,600 um2. In that outline
       the starting utilization is 48.6%, below 52%.
     - medium
     - Release 1.1 derives its outline from its own synthesis at its RTL
       freeze, and that outline replaces the frozen one in the specification.
     - The floorplan report and the die area at the release 1.1 freeze
   * - B2
     - A sign-off bar of 68,000 placed cells left 94 cells of margin on an
       estimate built from rounded unit figures, and the estimate left out the
       480 new nets from the palette input register to the bus register slices.
     - medium
     - The estimate counts up to about 1,000 repair buffers for those nets
       (about 68,900 placed cells) and is given as an estimate. The sign-off
       holds the release to at most 70,000 placed cells.
     - The ``goals`` check on ``placed_cells`` in the release 1.1 runs
   * - B3
     - The first floorplan estimate said the core was 28 um wider than the
       row, a figure from before the 2 um gaps. It is 18.4 um.
     - low
     - Corrected.
     - None needed (text)
   * - B4
     - The matcher's register count used 48-bit tree nodes, which does not
       reproduce release 1.0's 1,332 registers. The nodes hold 47 bits.
     - low
     - 760 registers in release 1.1, 5,716 in all.
     - The register count of the release 1.1 synthesis
   * - B5
     - The rule that every stage register loads once per block no longer
       holds: the matcher's distance registers load at edges 4 and 5, so a
       cost stage reading them at edge 8 would see color 2's distance in
       place of color 0's. The palette's edge and the survivors' proofs still
       used release 1.0's edges.
     - low
     - The specification gives each register's load edges and says that the
       distances leave the matcher only in the best registers. The palette
       edge is corrected, and the proofs are redone on the release 1.1 RTL.
     - The testbench runs, and the mutant results of the release 1.1 runs
   * - B6
     - Read literally, the room rule kept a losing block in flight forever,
       because it never gets a FIFO entry. With the neighbor winning every
       block the reader would stop after 128 blocks. The rule was also unclear
       on whether the block being issued counts.
     - low
     - A block is in flight to its edge 13, and a winning one to edge 14. At
       an issue the level plus the earlier blocks in flight must be at most
       127. The interface description gives the same rule at the ports.
     - ``+test=fifo_full`` and the FIFO check of every testbench run

The SRAM clock gates and the fixes for B1 to B6 were then reviewed again, the
same way, which found G1 to G7.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 34 22

   * - id
     - failing case
     - severity
     - fix in the design
     - covered by
   * - G1
     - A gate in front of each macro's clock delays the macro clock by the
       gate's own delay, which the read at edge -3 into the palette input
       register, the FIFO read and the hold at every SRAM input must absorb.
       The read budget had no clock term.
     - medium
     - The gate's clock input is a sink of the register tree, and the macro
       keeps its clock buffer at the foot of its channel behind the gate. The
       clock-tree stage reports each macro's arrival (238.5 to 265.5 ps at SS
       against the registers' mean of 251.0 ps in r12), and the hold buffers
       at SRAM inputs are counted against release 1.0's.
     - Setup at SS and hold at FF in the release 1.1 sign-off, and the
       layout additions table of its run record
   * - G2
     - A mutant that holds an SRAM gate open behaves like release 1.0 and
       passes every port test.
     - low
     - The simulation models of both macros stop the simulation when their
       clock rises while ``ce`` is low outside shift mode.
     - The mutant results of the release 1.1 runs
   * - G3
     - The matcher's stored tree level was given as 192 bits. Its four
       nodes hold 47 bits each, 188 in all.
     - low
     - Corrected. The register total of 760 already used 188.
     - None needed (text)
   * - G4
     - The interface's full-FIFO rule counted blocks in flight at the
       ``blk_valid`` edge, where no earlier block is ever in flight, so the
       rule said less than the design does.
     - low
     - The interface gives the invariants at the ports (level at most 127 at
       every ``blk_valid`` edge, never above 128) and says that the decision
       is taken four edges earlier with the previous block counted.
     - ``+test=fifo_full``
   * - G5
     - The specification gave release 1.0's 81,806 cells as the planned size
       next to release 1.1's estimate and its 70,000-cell bar.
     - medium
     - The release 1.0 figures are marked as release 1.0's, and the planned
       size of release 1.1 replaces them at its RTL freeze. The bar stays at
       70,000 and the estimate stays an estimate.
     - The ``goals`` check on ``placed_cells``
   * - G6
     - The survivors' proofs used release 1.0's edges and a stage sequence
       that starts at ``blk_valid``, while the palette now starts two edges
       earlier from the read.
     - low
     - The proofs are restated on the release 1.1 sequence, and the mutants
       are drawn again on the release 1.1 RTL.
     - The mutant results of the release 1.1 runs
   * - G7
     - The room rule was called exact, but a losing block counts as in
       flight until edge 13 although its result is known at edge 12, so with
       the level at 127 the next block waits one cycle more than it must.
     - low
     - The specification calls the rule one edge conservative after a loss.
       No block is lost and throughput at a full FIFO is unchanged otherwise.
     - ``+test=fifo_full``

Release 1.2
===========

Release 1.2 adds ``PATTERN_OFF`` as a functional ECO on release 1.1's routed
layout. Its plan was reviewed before the RTL was changed, against the
requirements and release 1.1's specification, interface description, RTL and
sign-off configuration. The cases worked through were the bit's path from the
register to the compare, each reset alone, applies in flight and while BUSY,
a missing neighbor cost and the ECO's sign-off budgets. The function held up,
because a limit of 0 makes the compare false and the push, the history commit
and WINS all follow from ``win``. The three faults, E1 to E3, were all in the
ECO's method and its sign-off. Their fixes are in the *limavady-pme
specification* and the *pme integration notes*, and each row names the
section. Every covering check named below passed in the ECO's closing
sign-off run r17, a clean checkout built by ``make signoff``. E1 was also
seen to fail once: in the first ECO sign-off (run r14) the CTRL readback's
cut had matched a start net only in simulation, and ``equiv`` and ``rtl``
failed at ``ahb_hrdata[1]`` until the patch proved its cut points.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 34 22

   * - id
     - failing case
     - severity
     - fix in the design
     - covered by
   * - E1
     - The CTRL readback reaches ``ahb_hrdata[1]`` through the register
       file's read mux with no register on the way. An ECO that takes only
       the cones of changed and new registers keeps release 1.1's read mux
       there, so software writes CTRL = 0x3 and reads back 0x1 from the ECO
       netlist. Equivalence and the patched registers case both fail.
     - medium
     - The change set is every endpoint whose function differs between the
       two syntheses, output ports, macro inputs and clock gate enables as
       well as registers (specification, Release 1.2 ECO).
     - Equivalence of the ECO netlist with the patched synthesis, and the
       patched registers case (CTRL reads 0x3) run on the ECO netlist by gate
       simulation, both in the ECO's closing sign-off run (r17)
   * - E2
     - The ECO stitches new scan flip-flops into the chains, so release
       1.2's chain table, LEF and Liberty differ from release 1.1's.
       Committed in ``views/``, they fail release 1.1's ``rebuilt`` check on
       the unchanged base. Left out, release 1.2 hands off nothing that its
       sign-off compares.
     - medium
     - Each release's hand-off views are committed in a folder of their own
       (``views/release-1.1`` and ``views/release-1.2``), and each sign-off
       configuration's ``rebuilt`` entries name its own folder
       (specification, Release 1.2 ECO, and the integration notes, Views).
     - Both configurations' ``rebuilt`` checks in the same ``make signoff``,
       in the ECO's closing sign-off run (r17)
   * - E3
     - The patched synthesis's cone of ``win`` reaches back through the
       whole 25-bit add of three operands and the compare. Copied whole, it
       replaces release 1.1's placed and repaired compare with an unplaced
       copy on a slow edge-12 path, and puts cells added, cells removed and
       nets rerouted about ten times above an estimate made from eight
       flip-flops and a gate.
     - medium
     - The change is cut where it enters, at the kept limit operands, and
       release 1.1's mux and compare stay in place. F1 below corrects how
       the specification states that method. The goals are set from an
       estimate of what the patch adds at each change (specification, Size
       estimate).
     - The ECO's frozen goals (``cells_added``, ``cells_removed``,
       ``nets_rerouted``) and the setup of the edge-12 compare at SS before
       and after the ECO, in the run record of the ECO's closing sign-off run (r17)

The lesser points were all taken into the specification and the integration
notes:

* Release 1.1's layout is filled, so the stage removes fill where new cells
  go and fills again afterwards.
* A new flip-flop behind a unit's clock gate takes that gate's output as its
  clock (``blk_pattern_off`` behind the settings gate).
* The new crossing bit goes above the others (bit 44), so that the existing
  bits keep their positions and names.
* The ECO's configuration-crossing entry lists the new core bit
  (``cfg_pattern_off``).
* The pixel input's delay register carries the bit with the other settings.
* The ECO starts from ``6_final.odb``, and its stage needs a name other than
  the flow's existing ``eco`` round (see F7).
* New flip-flops join the nearest of the shortest chains of their clock. Six
  in one chain of 369 flip-flops would still pass the balance rule, but a
  seventh might not.
* The integration notes say which blocks the neighbor paths must code when
  the bit is set and no neighbor cost came.
* New cells go under existing wires, so the router moves nets that the
  change does not touch, which the estimate of rerouted nets allows for.

The changed specification, interface description and integration notes were
then reviewed again by one reviewer who had no part in them, given only the
requirements and those changed documents, working cases cycle by cycle. That
review found F1 to F8. Their fixes are in the same two documents and in the
*pme interface*.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 34 22

   * - id
     - failing case
     - severity
     - fix in the design
     - covered by
   * - F1
     - The ECO method was stated as copying each changed cone back to nets
       with a functional match in the start layout. The gated operands, the
       mux output and the compare have no such match (with p the bit, c the
       captured flag and h a held-cost bit, the mux output is
       ``~p & (~c | h)``), so under that rule the walk back from ``win``
       stops only at c, h, the weighted cost and p. The whole mux and compare
       would be copied and release 1.1's removed, at least 6 + 20 + the
       compare's cells against a goal of 12.
     - high
     - The specification states the method as the patch implements it. The
       change is cut where it enters, each cut point is built back to matched
       nets, and the loads of the start net of equal function (new
       flip-flops at 0) inside the changed cones move to it. A cone is copied
       back to matched nets only where that fails. The limit row of the size
       estimate is the 21 cut points' gates. The readback row keeps its
       earlier estimate (specification, Release 1.2 ECO and Size estimate).
     - The patch's own simulation of every endpoint against the patched
       synthesis, which stops the flow on a difference, and the equivalence
       check and the ``cells_removed`` goal in the ECO's closing sign-off
       run. The trial ECO layout removed 6 cells
   * - F2
     - The edge-12 argument (the bit stable from edge -2, the held cost from
       the end of the window) was a multicycle argument with no exception
       behind it. Timing sees the bit through a buffer tree of fanout 21 and
       a gate into the compare in one cycle, and the held-cost path one gate
       longer than in release 1.1, and no slack was given.
     - medium
     - No exception is declared. The paths are timed in one cycle like every
       other path, and the specification quotes the trial ECO layout's
       slacks (specification, Pattern mode switch).
     - Setup at SS and hold at FF, and the edge-12 compare before and after
       the ECO in the run record, in the ECO's closing sign-off run (r17). The
       trial ECO layout gave 40.2 ps before and 39.4 ps after on the compare
   * - F3
     - "From the next ``pix_sos`` pixel" was counted from the APPLY, but
       the core counts from the landing of the set, at least the request's
       synchronizer later. A slice that starts just after the APPLY takes the
       old value. A landing at the edge that takes a ``pix_sos`` pixel was
       missing from the cases, and no bound on the landing was given.
     - medium
     - A new set applies from the first ``pix_sos`` pixel accepted after the
       ``clk`` edge at which it lands in the core, and a landing at that same
       edge gives the old set for every field. A slice that starts between
       the APPLY and BUSY reading 0 may take either value (interface
       description, Configuration transfer and When requests meet, and the
       integration notes).
     - ``+test=pattern_off`` for applies while a slice is in flight. No run
       places a landing on the ``pix_sos`` edge, which is listed as a limit
       of the tests
   * - F4
     - After ``hresetn`` the integration notes said to write CTRL and apply
       again, which sends every other field at its reset value (``SLICE_W``
       0 and so on). The interface said a new value reaches the core only by
       a write to CTRL and an APPLY, but an APPLY alone after ``hresetn``
       sends ``ENABLE`` 0 and ``PATTERN_OFF`` 0.
     - medium
     - After ``hresetn`` software rewrites SLICE_W, SLICE_H, LAMBDA, THRESH,
       QSTEP and CTRL and then applies, as at bring-up. Any APPLY sends the
       register file as it stands (integration notes, Registers at bring-up,
       and interface description, When requests meet).
     - ``+test=pattern_resets``, in which CTRL reads 0 after ``hresetn``
       while the core keeps the bit, and a set written from the first cycle
       after a second ``hresetn`` clears it
   * - F5
     - The crossing register's bit 44 was said to load with the other bits
       whenever a transfer starts, which would reload it on a resend that must
       send it unchanged.
     - low
     - It loads with the other bits at the edge that starts an applied
       transfer, never on a resend (specification, Pattern mode switch).
     - ``+test=pattern_resets``, in which the resend after ``rst_n`` brings
       the bit back although CTRL was written with it clear
   * - F6
     - The source of the last block's settings in a pair was unclear. The
       pair is free at edge -3, ``blk_pattern_off`` loads at edge -2 "from
       the pair being drained", and the reader's own pointer already names
       the next pair then, which would give the next slice's tag.
     - low
     - ``blk_pattern_off`` and the block's other settings come from the tag
       of the pair the block was read from, through the pair select that is
       registered at the block's issue (specification, Pattern mode switch).
     - ``+test=pattern_off``, with a full FIFO holding a pair with the bit
       clear and a pair with it set in the line store together
   * - F7
     - ``make eco`` was ambiguous, because the flow's hold and setup round
       already has that name.
     - low
     - The specification names ``make eco`` (the flow's round on
       ``5_route.odb``, before release 1.1's final stage) and ``make
       eco-layout`` (release 1.2's ECO on release 1.1's ``6_final.odb``),
       and says that ``make signoff`` runs release 1.1's sign-off and then
       release 1.2's (``make signoff-eco``).
     - Documentation only
   * - F8
     - The verification section was not updated for release 1.2. No run or
       case was named for the new field, for each reset alone with the bit
       applied, for an access in the first cycle after a reset, or for a
       missing, late or doubled ``nbr_valid`` with the bit set.
     - low
     - The specification names the two new runs, what each covers, which run
       covers each new case of the interface description and what the tests
       cannot show (specification, Release 1.2 runs).
     - ``+test=pattern_off`` and ``+test=pattern_resets`` on the patched
       RTL and the netlists in the ECO's closing sign-off run (r17)

Release 1.3
===========

Release 1.3 adds spare cells to release 1.2's routed layout and corrects the
timing models. Its plan was reviewed against the requirements before the
work, with read access to the project as release 1.2 left it, and S1 to S5
were fixed in the plan. The cases worked through were the project's own
scripts on a layout with spares, the model's reading in a parent at both
corners, the hold arc with the least flat slack, the rebuilding of the
earlier releases' views and the spares' reach over the floorplan. The
changed documents (the specification's Release 1.3 section, the integration
notes and the views README) were then reviewed again, against the
requirements and those documents alone, with cases worked through them, and
that review found T1 to T17. T1 changed the model writer and the reader, T6 added a check to the
spare stage, and the rest changed the documents. Every covering check named
below passed in the closing sign-off run r21, a clean checkout built by
``make signoff``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 34 22

   * - id
     - failing case
     - severity
     - fix in the design
     - covered by
   * - S1
     - Spare flip-flops on no chain and with a tied clock fail the project's
       own scripts. The floorplan check and the chain-order writer count
       every ``SDF*`` cell as a scan flip-flop and would fail on the 64
       unchained ones, so release 1.3's views would never be built, and the
       constraints' reading fails on ``check_setup``'s unclocked register
       pins.
     - high
     - Spares are named ``spare_*``. Those scripts count them apart by that
       name and still fail on any other unchained or unclocked register. The
       spare report fails when a spare flip-flop has a clock or a chain link
       (specification, Spare cells).
     - The floorplan check, the chain-order writer and ``make
       spare-read-views`` on release 1.3's layout; their spare cases and
       the spare report's bad cases in ``make test``
   * - S2
     - The views' reader took the mean clock arrival as the midpoint of the
       model's shortest and longest tree paths (240.4 ps against the
       sign-off's 252.7 ps on release 1.0), so even an exact model read the
       inputs 12.3 ps better and the outputs 12.3 ps worse than flat timing.
     - medium
     - The reader takes the clock reference of the flat timing from the
       writer's port table (specification, Timing models, and T1).
     - The model against flat table of ``make spare-read-views``
   * - S3
     - A parent signed off by the same rules derates every cell arc by 5%,
       the model's clock-to-output arcs too. A model with the block's OCV in
       those arcs counts it twice, and one without it read by a parent
       without derates reads the outputs about 30 ps better than flat.
     - medium
     - The model holds the derates in its check arcs only, and the parent
       reads it with the constraints' derates (specification, Timing
       models).
     - The same table, read with the derates
   * - S4
     - The lower bound of 15 ps below flat timing would let a hold arc with
       11.1 ps of flat slack (``ahb_haddr[7]`` at FF) read negative.
     - medium
     - A model may never read below zero where flat timing meets the budget,
       and the reading fails if it does.
     - ``make spare-read-views``: ``ahb_*`` in reads 10.88 against 11.10 ps,
       and a bad table case in ``make test``
   * - S5
     - Issuing the views of releases 1.1 and 1.2 again would change the
       frozen flow's view writer and give two different models under one
       header.
     - medium
     - The frozen writer stays, releases 1.1 and 1.2 rebuild their committed
       views exactly and keep their caution, and the corrected writer serves
       release 1.3 only and names itself in its files.
     - The ``rebuilt`` checks of all three configurations in r21
   * - T1
     - The first corrected writer moved the check arcs by the reference
       register's offsets (18.9 ps at SS) and the clock-to-output arcs the
       other way, so that a reader counting from the mean matched the flat
       timing. A parent that times a real path through the model then read
       every output up to 18.9 ps better than the layout gives.
     - high
     - The writer moves no arc. The port table gives the reference
       register's late and early arrivals, and the reader counts the max and
       min budgets from them, as the sign-off does (specification, Timing
       models).
     - ``make spare-read-views``; the composition case of ``make test``
       that fails when the derated delay arcs are taken
   * - T2
     - The integration notes promised budgets counted from the mean, while
       the sign-off meets the outputs from the reference register's late
       (SS) and early (FF) arrival, up to 18.9 ps and 11.5 ps away.
     - medium
     - The integration notes' Port timing says so, with the figures, and
       that the neighbors must allow for it at their inputs. The constraints
       are release 1.1's frozen ones and stay as they are.
     - Documentation only
   * - T3
     - Nothing named release 1.3's views folder, its copy target, its two
       port tables or the target that reads it.
     - medium
     - The integration notes and the views README name
       ``views/release-1.3``, ``make spare-handoff``, the port tables and
       ``make spare-read-views``.
     - The ``rebuilt`` check of ``signoff/pme_spare.toml`` (8 views)
   * - T4
     - The parent's reading recipe gave no minimum delay, driving cell or
       load, so a parent could read hold against a minimum equal to the
       maximum and miss the flat figures.
     - medium
     - The integration notes give the whole recipe: the budget as the
       maximum and 0 as the minimum, ``BUFx2_ASAP7_75t_R`` on the inputs and
       4 fF on the outputs, and the table's reference arrivals.
     - ``make spare-read-views``, which reads with exactly that recipe
   * - T5
     - The +5 ps bound and a comparison of each group's worst port alone
       would let a port read up to 5 ps, or more for a port that is not its
       group's worst, better than flat, while the notes said the caution no
       longer applied.
     - medium
     - The notes give the measured figures (at most 1.34 ps better) and say
       that only each group's worst port is compared. A per-port comparison
       is not made and is listed as open.
     - Documentation only; open
   * - T6
     - Fifteen columns leave 2.87 um of the 30 um reach at the worst point,
       while a trial had placed group centres up to 2.9 um off their points,
       and a group's centre was not defined.
     - medium
     - The centre is the mean of the group's cells' centres, and the stage
       fails when one is more than 2.5 um from its grid point (worst 0.74
       um). The spare report measures every logic cell against the actual
       centres.
     - The spare stage and the spare report in r21 (farthest logic cell
       27.34 um)
   * - T7
     - One buffer a group is few for the repair that a change's wires need.
     - medium
     - The specification says what one group covers and that a larger change
       or more hold buffers take cells from the next group.
     - Documentation only
   * - T8
     - Release 1.4's change would fail the spare report and change the chain
       order, and nothing said how.
     - medium
     - The specification says that a change renames the spares it uses,
       gives the report its list, writes the chain order anew and lists the
       new clock sinks in its ``[frozen]`` table.
     - Documentation only, for release 1.4
   * - T9
     - "A spare up to 30 um away" understated the wire: a group's cells may
       lie 12 um from its point, and the second spare of a kind is a pitch
       further.
     - low
     - The specification gives up to about 85 um there and back for the
       first spare of a kind, and up to twice that for the next.
     - Documentation only
   * - T10
     - The views README said that the chain-order writer fails on any scan
       flop in no chain, which the spares are.
     - low
     - The README names the exception and what ``check_setup`` shows.
     - ``make spare-read-views`` (64 spare clock pins counted apart)
   * - T11
     - The reference register's spread of 18.9 ps at SS is more than the 5%
       derates give on a 240 ps path.
     - low
     - The specification says that the derates account for about 12 ps on
       each side and that the rest was not broken down.
     - Documentation only
   * - T12
     - The signs of the first writer's offsets could not be followed.
     - low
     - Gone with T1.
     - As T1
   * - T13
     - The first writer's other checks (hold through the slow model, setup
       through the fast one) read short by up to 21 ps.
     - low
     - Gone with T1: every arc is the block's own. The other checks are not
       bounded, which the notes say.
     - Documentation only
   * - T14
     - The port tables come from the project's own flat timing, not from the
       sign-off's report.
     - low
     - The specification and the record say that the table is the project's
       own flat timing of the layout. It equalled the sign-off's endpoint
       figures on release 1.2 (r20); on release 1.3 the tables' worst setup
       and hold equal the sign-off's in r21.
     - Run records r20 and r21
   * - T15
     - Nets rerouted were counted as nets with changed pins for release 1.2
       and as nets with changed wires for release 1.3, and "nothing is
       removed" read against the fill that the stage takes out.
     - low
     - The specification counts as the sign-off does (wires) and says that
       only fill and decap cells are taken out and put back.
     - ``goals`` in r21
   * - T16
     - No figure was given for the tie-low nets' fanout or the SLVT share
       with the spares.
     - low
     - 33 pins a tie-low net, and 22.1% SLVT in the final DEF (limit 32%).
     - The SLVT check in r21
   * - T17
     - The band's height under the FIFO macros and the bound of the
       ``rst_n`` path to the handshake outputs were not given.
     - low
     - The specification gives 43.79 um under the FIFO macros, and the
       integration notes the 943 ps bound and the models' arcs from
       ``rst_n``.
     - Documentation only

Release 1.4
===========

Release 1.4 turns off the neighbor checks of a block whose slice has
``PATTERN_OFF`` set, as a metal-only change on release 1.3's routed layout
with release 1.3's spares. Its plan was reviewed against the requirements
before the work, with read access to the project as release 1.3 left it and
to the sign-off command's help, and M1 to M4 were fixed in the plan. The
changed documents (the specification's Release 1.4 section and the corrected
spare text, the interface description's neighbor rules and the integration
notes) were then reviewed against the requirements and those documents alone,
with the cases in each row below worked cycle by cycle. That review found no
fault in the function: the rule and the gate-level change agreed in every
case worked. It found N1 to N7 in the documents, and all seven changed the
documents, N2 the spare report too. Every covering check named below passed
in the closing sign-off run r24, a clean checkout built by ``make signoff``,
and those in ``make test`` passed in CI on the same commit.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 34 22

   * - id
     - failing case
     - severity
     - fix in the design
     - covered by
   * - M1
     - ``[frozen] layers`` names the layers that must stay unchanged. Listing
       M1 to M7 there, the very layers that the change and the router's moved
       neighbors alter, fails on every moved wire and leaves M8 and M9
       unchecked.
     - high
     - ``layers`` is M8, M9, V7 and V8. The signal layers are bounded by the
       ``nets_rerouted`` goal, and ``except`` holds only the cells that the
       netlist comparison names.
     - ``frozen`` of the 1.4 configuration: layers M8, M9, V7 and V8 with 0
       changes
   * - M2
     - The sign-off counts cells added and removed by instance name, so a
       renamed spare counts as one added and one removed cell and fails goals
       of 0, as release 1.3's text had planned.
     - high
     - Used spares keep their names. The stage writes the list of used spares
       and the spare report expects exactly those used. Release 1.3's
       specification is corrected.
     - ``goals`` (cells added and removed 0); the spare report with the list,
       and its bad cases (a used spare not listed, a listed spare still tied)
       in ``make test``
   * - M3
     - Release 1.2's patch method cuts cones only at nets read from new
       registers. This change adds none, so it would copy both error
       registers' cones from the new synthesis, in cells that are not spare
       kinds, and sweep the start gates that drove them.
     - medium
     - The stage cuts each changed register at its D net and builds the new
       D from existing nets with a pin move or a few spare-kind gates, each
       proved by SAT, and sweeps nothing.
     - The patch's proofs, ``frozen`` (``base_layers``, goals of 0) and
       ``equiv``
   * - M4
     - ``blk_pattern_off`` loads at each block's edge -2 and has no reset. A
       rule that also judged costs outside the windows by it would change
       ``PATTERN_OFF`` = 0 blocks at a slice boundary, keep a stale value
       after ``rst_n`` alone, and make ERRORS unknown from power-up on a stray
       ``nbr_valid`` before the first block.
     - medium
     - A ``PATTERN_OFF`` block mutes only its own window, where the setting is
       exactly its own. Costs outside every window raise NBR_EXTRA as before.
     - window_off (both boundary directions, costs at edges 7, 14, 15 and
       16), window_resets (each reset alone, a stray cost before the first
       block), and the four-state reset simulation with its stray cost,
       which fails on the faulty rule (``make metal-reset-x-fault``)
   * - N1
     - Fourteen runs share twelve simulations, and the documents did not say
       which two pairs share one. Had window_resets run second, its
       power-up case would start with a known setting, and the two-state
       bench cannot see an unknown one anyway.
     - medium
     - The specification names the pairs, window_resets runs first from
       power-up, and the four-state reset simulation runs on release 1.4's
       copy in ``make signoff-metal``.
     - The bench's twelve simulations and the four-state reset simulation on
       release 1.4's RTL
   * - N2
     - The spare report's rule that a group must hold every kind was not
       defined once spares are used. Group g19 has no free AND2 or OR2 after
       the change, and the 30 um reach no longer holds for those kinds there.
     - medium
     - A group counts every placed cell of the plan, used or not. The report
       lists each group's free and used spares, and the specification says
       that the reach holds for groups, not for each kind.
     - The spare report on release 1.4 (g19: 14 free, 2 used)
   * - N3
     - The estimate of rerouted nets said neighbors move near the pin and the
       spares, while the stage destroys each touched net whole and the one
       neighbor that moved lay about 70 um away, by ``_017529_``'s far load.
     - low
     - The specification bases the estimate on the whole routes of the eight
       nets and names where the neighbor lay.
     - ``goals`` (``nets_rerouted`` at most 18)
   * - N4
     - The ``[frozen]`` text did not say that a change of threshold flavor at
       the same size is caught, nor whether the new nets need an exception,
       and called M2 to M7 the signal layers where the floorplan says M1 to
       M7.
     - low
     - The specification says that ``base_layers`` holds every cell's master
       and place and the netlist check every other cell's master and
       connections, that the comparison names cells only, and that detailed
       routing runs between M2 and M7 with M1 for pin access.
     - Documentation only
   * - N5
     - The interface exempted only "a second" cost in a ``PATTERN_OFF``
       window (a third at edge 3 would read as an error), the ERRORS row
       named only costs between two windows, and the "never" row did not say
       ``PATTERN_OFF`` clear.
     - low
     - "Every one after the first", "outside every window" (between windows,
       before the first block after a reset and after the last one), and the
       row qualified.
     - Documentation only
   * - N6
     - The interface gave no edge for NBR_MISSING, and the late row said the
       block "already" had it at edge 7, five edges before it is raised.
     - low
     - NBR_MISSING is raised at edge 12 and NBR_EXTRA at the edge after its
       sample. The late row says so.
     - Documentation only
   * - N7
     - The documents disagreed on which target holds which release's models
       to the bounds, and gave no bound or figures for release 1.4's.
     - low
     - One target per release is named, and release 1.4's models are held to
       the same bounds, with their figures in the integration notes.
     - ``make metal-read-views``

Release 2.0
===========

Release 2.0 is a second speed grade of the block at 1.2 GHz (833 ps), a
drop-in replacement for release 1.4 with the same function at every port,
die, pins, pin orders and supply straps. Its plan was reviewed against the
requirements before the work, with read access to the project as release 1.4
left it and to the sign-off command's help, and G1 to G5 were fixed in the
plan. The changed documents (the specification's Release 2.0 section, the
interface description's speed grades and the integration notes) were then
reviewed against the requirements and those documents alone, with the
numbers recomputed and the cases in each row below worked step by step. That
review found R1 to R15, of which R4, R10 and R11 hold for release 1.4 as well.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 34 22

   * - id
     - failing case
     - severity
     - fix in the design
     - covered by
   * - G1
     - The outline is release 1.1's, and the floorplan check held a derived
       outline to 52% +/- 1%. Release 1.4's synthesis leaves about 340 um2
       before 53%, and a matcher restored to its unshared form gives 55.0%, so
       the check fails, while an outline derived from the grade's area would
       be about 45,530 um2, outside the goal and the drop-in.
     - high
     - The grade's floorplan check holds the die to release 1.1's and reports
       the starting utilization as measured, at most 56%. Above that a
       written reason and the congestion map are needed.
     - ``make grade-checks`` (52.5% on the grade's layout), its bad case of a
       die that differs in ``make test``, and the ``die_area_um2`` goal
   * - G2
     - Undoing release 1.1's sharing is slower, not faster: release 1.0's
       unshared paths had +14.0 and +15.6 ps at 943 ps (run r06), so they
       miss 833 ps by about 96 ps, and edges -2 to 12 are all used.
     - high
     - No unsharing. Copies of the palette's colors and indices for their
       consumers and register copies of the pair select (specification,
       Timing changes). No edge is freed.
     - Trial r27 and r28 by class; the testbench's latencies (3 and 13
       cycles) on the grade
   * - G3
     - The plan named only the shared stages, but at the scaled budgets the
       FIFO port was expected to fail (``fifo_ready`` +62.9 ps and the
       outputs +69.0 ps at 943 ps, so about -7 and -1 ps at 833 ps), and an
       output under 5 ps of flat slack reads below zero through the model.
     - medium
     - Port paths are a class of the trial. In the grade's synthesis for
       833 ps the FIFO port has +53.5 ps on ``fifo_ready`` and more on every
       output (trial r27), so its control stays as it is. Every output is
       read through the model against its own flat slack.
     - ``slack`` of the grade's sign-off and ``make grade-read-views``, every
       port
   * - G4
     - Release 1.1's floorplan places the pins from the macro places, so a
       macro move or a wider channel moves pins and breaks the drop-in.
     - medium
     - The grade places every signal pin from ``grade/pins.tsv``, generated
       from release 1.4's final layout, and the macro row is release 1.1's.
     - ``frozen`` (``pins``, ``pin_order``, ``outline``) against release
       1.4's final DEF, and ``make grade-pins-check`` against ``doc/pins``
   * - G5
     - The block's supply pins are its M9 straps, so a grid whose M8 or M9
       pitch or offset changes moves every supply pin.
     - medium
     - The grid script is release 1.1's, unchanged.
     - ``frozen`` layers M8, M9 and V8 against release 1.4's final DEF
   * - R1
     - The integration notes sent the parent to the grade's current for its
       own drop, but the specification gave no area, power or IR figure for
       the grade and did not say whether it was signed off.
     - high
     - *Area and power* gives cells, area, SLVT share, workload power and IR
       drop on both rails from the closing run, against release 1.4's.
     - ``power`` and ``ir`` of the grade's sign-off
   * - R2
     - The swap asked the parent to read the grade's models from reference
       arrivals in port tables that were said to exist for releases 1.3 and
       1.4 only, and no target read release 2.0's models.
     - high
     - ``views/release-2.0`` holds both port tables, with a row for every
       port, and ``make grade-read-views`` holds every port of the models to
       +5 and -15 ps of flat timing. The integration notes list them.
     - ``rebuilt`` and ``make grade-read-views``
   * - R3
     - Every ``clk`` budget counts from the mean clock arrival at the block's
       port registers, which is the grade's own, and no figure was given, so
       a parent balanced to release 1.4's mean would lose the difference.
     - medium
     - The integration notes give the grade's mean and reference arrivals at
       SS and FF beside release 1.4's, and say that the parent balances its
       tree to the grade's.
     - The grade's port tables (``rebuilt``) and ``clocks``
   * - R4
     - The bound from ``rst_n`` to the four handshake outputs is one period,
       so the arc can use most of a cycle (759 ps of 833 at SS in the grade's
       layout, 865 of 943 in release 1.4's, run r30) and leaves a parent that samples
       them on the next edge after a flopped ``rst_n`` too little time.
     - medium
     - No change: the bound is the specification's, the same in both grades.
       The integration notes give the arc of each grade and say that the
       neighbors must take the handshake outputs as reset by ``rst_n``
       itself, not sample them in its first cycle.
     - ``slack`` (the bound), the integration notes
   * - R5
     - The specification cited one run both for SLVT at 33.6% and as the
       grade's result, and named a router option in a layout setting.
     - medium
     - The runs are separated (r28 for the first full repair after the tree,
       the closing run for the final 27.1%), and the router's option is held
       in the tool notes, with the layout setting naming its effect.
     - ``check_vt_share`` on the final DEF
   * - R6
     - The grade dropped release 1.1's goal of at most 70,000 placed cells,
       and an estimate from the trial came within 2.5% of it.
     - medium
     - The goal is kept in the grade's configuration.
     - ``goals`` (``placed_cells`` at most 70,000)
   * - R7
     - The requirements' outline rule is 52%, and the grade measures 52.5%
       under a new ceiling. The text gave the 56% rule twice, in two forms.
     - medium
     - No change in the design: the die is release 1.1's so that the grade
       is a drop-in (G1), and the 52% rule sets a derived outline. The
       specification states the one rule once.
     - ``make grade-checks``
   * - R8
     - ``hclk`` stays at 2.5 ns, so a status read a fixed time after a start
       shows more blocks in the grade. "Cycle for cycle at every port" held
       only per clock.
     - medium
     - The claim is per clock domain: the same inputs at the same ``clk``
       and ``hclk`` edges give the same outputs at the same edges, in
       functional mode. Scan chains and their order are the grade's own.
     - ``make grade-lockstep``
   * - R9
     - The copies' equality with the registers they copy rested on the port
       comparison alone.
     - medium-low
     - The lockstep testbench also compares each copy with its original at
       every ``clk`` edge after the first reset, and the specification gives
       the release 2.0 runs.
     - ``make grade-lockstep``
   * - R10
     - The ``clk`` synchronizers lose 110 ps of resolution time, no
       mean time between failures is given, and 3 x 833 ps is 1 ps short of
       2.5 ns, so a parent that made both clocks from one source would have
       nearly related clocks.
     - medium-low
     - No change in the design: the clocks are asynchronous by the
       specification and every crossing is synchronized. The integration
       notes say that both clocks must be treated as unrelated whatever
       their source. No failure rate is computed, because the kit has no
       metastability data.
     - Not covered by a run (open item)
   * - R11
     - The requirements share the IR drop between the levels, and the block
       claims the whole 2% with 13% more macro current.
     - low-medium
     - No change: the 2% is the specification's limit for the block. The
       integration notes give the grade's measured drop so that the parent
       can budget its own share.
     - ``ir`` of the grade's sign-off
   * - R12
     - The 4% of the grade was compared with a 20% margin of the 1.06 GHz
       grade that included blanking, and the block rate was an average.
     - low
     - Like is compared with like, and the active-line rate is given.
     - Documentation only
   * - R13
     - The interface said the grades differ only in period and budgets,
       while the ``rst_n`` bound, insertion delays, scan chains and the
       port-register skew limit differ too.
     - low
     - Every difference is listed, with the skew limit of 5% of 833 ps
       (41.7 ps).
     - Documentation only
   * - R14
     - The table after the RTL changes left out the line-store read, the
       reset bound and the decision.
     - low
     - Every class is given for both runs.
     - Run r28
   * - R15
     - The spares went in before the tree and the repairs, and later
       legalization moved four cells of group g24 by up to 0.6 um.
     - low
     - The spare stage fixes every spare's place on a placed database, so no
       later stage moves one. The spare report runs on the final layout.
     - ``make grade-report`` and the spare positions in the closing run

Release 3.0
===========

Release 3.0 is a derivative of release 1.4 whose line store is four
``fakeram7_256x256`` instead of sixteen ``fakeram_256x64``, a drop-in with the
same function at every port, die, pins, pin orders and supply straps. Its plan
was reviewed against the requirements before the work, with read access to the
project as release 2.0 left it, to the macro views and to the sign-off
command's help, and W1 to W3 were fixed in the plan. The row assembly, the
resets, the separation of reads and writes, the read timing, the grid's
straps, the SDC derate and the IR figure held when worked through. The last
row of each line is written at x = W - 1, in the cycle of release 1.4's
bank-3 word, for every W and with stalls, and the pair-full flag comes from
the pair's end, not from the write.

V1 to V11 come from a later review of the release 3.0 documents against the
closing layout. Their fixes are in the specification, the integration notes
and the interface description, and none changes the design. The covering
run is the closing run r37, a clean checkout built and signed off whole,
except where a self-test is named. The lockstep's self-test runs in ``make
ci``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 34 22

   * - id
     - failing case
     - severity
     - fix in the design
     - covered by
   * - W1
     - The ``[frozen]`` start was release 1.4's final DEF, which names sixteen
       ``fakeram_256x64``. The check reads a DEF start with the kit's cell
       LEFs and the configuration's own macros only, and the derivative loads
       no 256 x 64, so reading the start fails and the derivative could never
       pass.
     - medium
     - The start is a database of release 1.4's final layout
       (``build/pme_metal/6_final_start.odb``), which carries release 1.4's
       own masters (specification, Sign-off of release 3.0).
     - ``frozen`` of the derivative's sign-off passes, 7 of 7 items (ports,
       pins, pin order, outline, M8, M9 and V8), run r37. Its start is
       written from release 1.4's final DEF with release 1.4's macros by
       ``flow/start_db.tcl``, because the sign-off's reader refused the
       router's own database of release 1.4 (schema revision 0.139 against
       0.129).
   * - W2
     - Release 1.3's spare grid (30 groups in the band under the line macros,
       one or two on the centre line of each span above it) gives 40 groups
       here, because the strip under the 84 um macros is only 5.5 um high and
       the spans above it are the channels and the logic region. The stage
       stops on its count of 32, and cells are up to 77.5 um from a group.
     - medium
     - The derivative's own rule, behind a variable whose default is release
       1.3's: a two-dimensional grid in each full-height region and a column
       of groups at most 22 um apart in each channel, with the count derived
       (specification, Spare cells of release 3.0). Worked on the trial's
       floorplan it gives 44 groups, and logic in the strip under the line
       macros needs one more group under each macro.
     - The spare report on the final layout: 736 spares in 46 groups of 16,
       every logic cell within 30 um of a group (run r37). The check's
       self-test fails on a cell 35 um from a group (release 1.3's plan).
       A copy of the derivative's layout with one group moved 30 um also
       failed (59 cells over 30 um), in a scratch run that is not kept.
   * - W3
     - The floorplan drops row pieces shorter than its tap distance (25 um).
       With the lower pair's channel under the ``pix_`` pins and channels of
       about 37 um, the plan left a west band of about 14.5 um, with no rows,
       so the ``hclk`` logic would fall into the strip or a channel.
     - low
     - A west band of at least 27 um (``WIDE_WEST_BAND``), with every ``hclk``
       register held in it by a placement region, beside the AHB-Lite pins.
       The trial's floorplan gives 31.86 um, with channels of 36.14 um
       (upper pair) and 36.09 um (lower pair) and the lower channel centred
       on the pixel pins. The channel under the pixel pins stays a
       preference, since 33 wires can cross a macro on M5 to M7.
     - All 190 ``hclk`` registers and clock gates are in the west band, held
       there by a placement region (``flow/wide_hclk_region.tcl``) from run
       r33 on, and the floorplan check passes (run r37).
   * - V1
     - The specification said that each pair's channel holds the buffer
       select. The soft blockages keep global placement out of the channels,
       and the placer puts the select at the west edge of the logic region,
       so the read bits cross ``u_ram_l1_p1`` too: 1,295 nets against 1,247
       tracks (104%) at placement of the closing layout.
     - medium
     - The specification says what was built and no longer claims that the
       channels hold the select. Global routing leaves 7.1% of the die above
       what detailed routing can fill (up to 134%, no gcell edge short of
       free tracks), and detailed routing ends with 0 violations. Holding the
       select in its channel by a placement region (run r35) was far worse,
       3,816 nets, because the blockages held those registers out of the
       channels too.
     - ``routing`` and ``drc`` of the derivative's sign-off, run r37
   * - V2
     - The derivative departs from the requirements' memory organization
       (sixteen 256 x 64 line-store macros, 18 SRAM macros in all) with 4 + 2
       = 6, and the specification did not say so.
     - medium
     - Documented as a departure on purpose, so that the block no longer
       depends on the 256 x 64 macro (specification, Why a wide-word line
       store). Release 1.4 remains the release that follows the
       requirements' memory plan. The departure stands in the README's open
       items.
     - Documentation only
   * - V3
     - The integration notes gave the 4.8 mW per line macro as the memory
       release's estimate, and no drop was given for the derivative, whose line macros each draw
       four times the current of a 256 x 64.
     - medium
     - The 4.8 mW is this specification's estimate, used as an upper bound in
       the IR check, with about release 1.4's current per macro area (2.73
       against 2.71 uA/um2). The specification and the integration notes give
       the measured static drop, 0.63% on VDD (4.43 mV) and 0.69% on VSS
       (4.81 mV) against the 2% limit (release 1.4: 0.44% and 0.43%), and
       the notes say that the parent budgets the rest of its share.
     - ``ir`` of the derivative's sign-off, run r37
   * - V4
     - Nothing holds the bus register at the ``blk_data`` pins, and part of
       it stands east of them, so the 443 ps from the register to the pin
       was not shown to hold.
     - medium
     - No change. The worst ``blk_`` output has +96.95 ps of setup at SS
       (``blk_data[22]``), against release 1.4's +108.90 ps, and every output
       meets its budget (worst output setup at SS +87.3 ps, ``rst_n`` to
       ``blk_valid``).
     - ``slack`` of the derivative's sign-off, run r37
   * - V5
     - The farthest line-store read was given as about 150 to 250 um. From
       the upper pair's channel (about x = 86 um) to the logic region it is
       158 to 274 um horizontally plus up to about 84 um vertically, up to
       about 358 um, beyond release 1.4's 300 um.
     - low
     - Corrected in the specification, with the closing slack. No line-store
       read path is among the ten worst. The worst setup at SS is +18.3 ps
       (``pal_index[19]`` to ``distortion[115]``, in the coding datapath), and
       the worst from the palette input register +21.2 ps
       (``blk_pixels[126]`` to ``level_sum[94]``).
     - ``slack`` of the derivative's sign-off, run r37
   * - V6
     - The integration notes named no target for the derivative and gave
       none of its figures: the models against flat timing, the sign-off
       status, the ``rst_n`` arc and the clock insertion.
     - medium
     - The notes list ``make wide-layout``, ``make wide-handoff`` (copies the
       views into ``views/release-3.0``), ``make wide-read-views`` and ``make
       signoff-wide``. They give every one of the 804 ports within -6.57 to
       +0.06 ps of flat (slow model, setup) and -9.46 to +1.15 ps (fast
       model, hold), SIGNOFF PASS in the closing run r37 and ``--release`` in
       the release run r38, the ``rst_n`` arc at +87.3 ps of its 943 ps bound
       at SS (to ``blk_valid``), and ``clk`` insertion at SS of 226.8 ps mean
       with 26.1 ps of skew and 10.9 ps between the port registers (limit
       47.2 ps).
     - ``make wide-read-views`` (bounds +5 and -15 ps) and the derivative's
       sign-off, runs r37 and r38
   * - V7
     - The interface description said that every port shows release 1.4's
       value in functional mode. ``scan_out`` does not, because the
       derivative's chains are its own.
     - low
     - ``scan_out`` is left out of that statement. In functional mode each bit
       is driven by the last flip-flop of one of the derivative's chains, and
       in shift mode the chain order is the derivative's own, given in
       ``views/release-3.0/pme_scan_chains.tsv``.
     - ``make wide-scan-shift`` on the final netlist, run r37. The lockstep
       runs on the RTL, where ``scan_out`` is tied to 0 in both copies, so
       its comparison of ``scan_out`` shows nothing about the chains.
   * - V8
     - The lockstep was to be seen to fail on a late pair-full flag, which is
       not the derivative's own hazard: at W = 8 the lower line's only row is
       read one edge after it is written.
     - low
     - The lockstep also compares the line store's reads and writes with
       release 1.4's at every ``clk`` edge, and its self-test fails on a
       derivative whose reads also write
       (``tests/cases/wide/read_writes.patch``) as well as on the late
       pair-full flag. A third fault hands every row to the line store one
       cycle late (``tests/cases/wide/row_write_late.patch``), and the
       lockstep fails on it at the first row written, 65 ns into the run.
     - ``make wide-lockstep`` (run r37) and ``make
       wide-lockstep-selftest``.
   * - V9
     - The specification argued against release 1.3's spare rule from its
       count of 40 groups, which is not the reason, and did not say how
       distances are measured.
     - low
     - The reason given is that the rule leaves cells up to 77 um from a
       group, because the strip under the 84 um line macros is only 5.5 um
       high. Distances are Manhattan.
     - Documentation only
   * - V10
     - Slips: 818 / (48.6 x 0.56) is 30.06 um, not 30.08 um. The channels as
       placed are 36.14 um (upper) and 36.09 um (lower), and the pairs
       102.64 and 102.59 um wide. The 16 tied write bits of each macro come
       from no flip-flop. The shared cycle table has eight macros sample one
       row address, where the derivative reads two. The cell count was
       compared without the spares.
     - low
     - Corrected in the specification: 30.06 um (30.08 um on whole sites),
       the channels as placed (the pairs' widths stand in the floorplan
       table), every macro input except the 16 tied write
       bits from a flip-flop, the two macros of a read stated in the release
       3.0 section (the shared table is left as it is), and 63,779 placed
       cells with 736 spares (run r37) against release 1.4's 64,345 with 512
       spares.
     - Documentation only
   * - V11
     - ``clk`` enters under ``u_ram_l1_p1``, so the clock tree's root is in
       the busiest crossing, and no clock figure was given.
     - low
     - No change. The clock routes cross ``u_ram_l1_p1`` with the rest and
       close: mean insertion 226.8 ps at SS, skew 26.1 ps, and at most
       40.0 ps of slew at a clock pin at TT against 60 ps.
     - ``clocks`` and ``routing`` of the derivative's sign-off, run r37

The lesser points were taken into the specification:

* About 940 horizontal nets cross the lower pair's east macro against about
  1,070 tracks (M6 over the macro, and M2, M4 and M6 in the strip, after the
  router's reduction), about 87%, so the floorplan record counts that
  crossing before the first route.
* The block bus's flop-to-pin path has 943 - 470 - 30 = 443 ps, not 473.
* The kit's 256 x 256 model ORs writes and drives X at an edge with ``ce``
  low, so the configuration names the project's own model.
* The grid's macro rule already matches ``fakeram.*`` and needs no variable.
* The 4.8 mW per line macro is an upper bound, since the kit charges a
  256 x 256 access the same clock energy as a 256 x 64 one.
* The configuration keeps the goal of at most 70,000 placed cells of
  releases 1.4 and 2.0.
