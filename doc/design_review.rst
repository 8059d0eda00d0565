Design review
=============

Each row is a fault that a review found by working a concrete case through the design, with the fix the design now carries and the test or run that shows it. Rows R1 to R12 come from the review of the plan before any design work, S1 to S4 from the second review, H1 to H4 from a reading of the constraints, flow scripts and run records as a hand-off is read, P1 to P7 from the work on the cells that the layout adds (release 1.1), E1 to E5 from a reading of release 1.2's plan (spare cells and a metal-only ECO) against the requirements and the release 1.1 records, E6 to E11 from the work on release 1.2, G1 to G5 from a reading of release 1.3's plan (an 878.91 MHz grade in new base layers, with release 1.2's change in the RTL) against the requirements and the release 1.2 records, G6 to G12 from the work on release 1.3, T1 to T5 from a reading of release 1.4's plan (a capture mode, stuck-at patterns and their coverage) against the requirements, the locked limits and the release 1.3 records, T6 to T10 from the work on release 1.4, U1 to U3 from a reading of release 1.4's RTL against the requirements, the interface and the specification, and U4 onwards from the work on release 1.5; rows U1 and U4 give the credit stop as release 1.6 carries it. No requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 5 9 40 30 16

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - The count memory has one port and every copy reads and writes it. At one access per slot a copy takes two slots, so copies run at 207.5 M/s instead of 415 M/s and packets at about 155 M/s instead of 298 M/s.
     - The enqueue pipeline owns the count memory in both phases, reading in one and writing in the other. The last written word is forwarded to a following copy of the same queue, and refused copies write their dropped count.
     - bench runs workload (``slice_enqueue_mops``, ``slice_packet_mops``) and same_queue (back-to-back copies to one queue, both counts read)
   * - R2
     - serious
     - A dequeue of queue 7 reads its state at edge 3 and writes it back at edge 9. An enqueue to queue 7 in between writes a new tail and occupancy 128, and the write-back restores the old tail or sets occupancy 0. The copy is lost, or the occupancy later wraps to 2,097,088 and the queue refuses everything. Two dequeues of one queue in adjacent slots lose a length in the same way.
     - Only the dequeue writes a head and only the enqueue writes a tail, under the bit mask. Each write of occupancy and copy count applies its change to the newest value, forwarded from the writes in flight.
     - bench run same_queue (enqueue one and two slots after a dequeue, two and three dequeues back to back, a queue emptied and refilled in adjacent slots)
   * - R3
     - serious
     - Descriptor 37 has copies in queues 12 and 40, granted in adjacent slots. Both dequeues read a remaining count of 2 and both write 1, so no last-copy flag goes out and the descriptor is never freed. A refusal meeting a dequeue of the same descriptor does the same, and after 512 such leaks every packet is refused.
     - One read-modify-write stage serves the initial write, refusals and dequeues, and each read takes the newest value in flight for its descriptor.
     - bench run multicast (adjacent dequeues of one packet, a refusal during a dequeue, drain back to 512 free descriptors)
   * - R4
     - serious
     - A register access is in the core when ``rst_reg_n`` is pulsed. The next request, raised in the first ``clk_reg`` cycle after the reset, is acknowledged by the old access's done with the old data, and its write is lost. A core reset after done but before ``reg_req`` falls drops ``reg_ack`` early and repeats the access.
     - The core holds a busy level from taking a request until it sees the request fall, and its synchronizer resets to busy. ``reg_ack`` comes from a ``clk_reg`` flop held until ``reg_req`` falls. The core captures address and data when it takes the request, and an acknowledged access is not repeated.
     - bench runs reg_reset and core_reset (each reset alone in mid-access, and an access in the first cycle after each reset)
   * - R5
     - serious
     - Spine flops on taps of the same delay as the slice clock pins (about 330 ps) are clocked about 200 ps before the slices' flops at 560 ps, twice the 100 ps skew limit.
     - The spine's flops hang on leaves delayed to the slices' insertion. Skew is budgeted at 50 ps in a slice, 30 ps between slices and 20 ps between spine and slices.
     - flat-timing script (insertion and skew of every flop and SRAM pin across both levels at SS, TT and FF)
   * - R6
     - moderate
     - Four grants spend all four credits in one cycle. If credits came back as grants entered the grant queue, the scheduler could send a fifth grant before the slice had started four dequeues.
     - A credit comes back when its grant leaves the grant queue to start the dequeue, at most one per slot. The loop of about six cycles still lets four credits carry one grant every two cycles.
     - bench runs grants (four grants to one slice in one cycle, at the credit rate, no overflow) and workload (``slice_dequeue_mops``)
   * - R7
     - moderate
     - A packet with an empty destination bitmap has no copy, so its buffer is never released, or ``enq_ready`` stays low for good.
     - It is refused whole in one slot, released and counted as a drop.
     - bench run admission (empty bitmap followed by ordinary traffic)
   * - R8
     - moderate
     - ``rst_core_n`` is released after BIST while ``bist_mode`` is still high. The collars pass only BIST inputs, so the walk's writes are lost, every queue keeps head and tail at node 0 and the first enqueues cross their lists.
     - The walk waits while ``bist_mode`` is high, with ``enq_ready`` and the credits held.
     - bench run bist (core reset with ``bist_mode`` high, then traffic)
   * - R9
     - moderate
     - A slice 140 um tall leaves 2.8 um for every halo and margin around the macro columns (126, 126 and 137.2 um tall, 33.44 um wide in all).
     - The first slice outline is about 92 um by 150 um and the top about 220 um by 640 um.
     - floorplan check (halos, channels at most 12 um) and the first floorplan run in runs/
   * - R10
     - moderate
     - The spine's own units come to 4,000 to 5,000 cells, a third of the 15,000 in the requirements.
     - Both levels are counted at the first synthesis and the estimate is corrected in the documents. No logic is added to reach a size.
     - first synthesis record in runs/
   * - R11
     - minor
     - The plan put the dependent dequeue reads one cycle apart with only the collar mux between them, while its own table had them two cycles apart with forwarding and bank selection ahead of the collar.
     - Wording corrected. The collar adds one mux, and functional forwarding and bank selection may come before it.
     - collar script
   * - R12
     - minor
     - The admission loop (adder, compare and write enables into the collar mux) takes about 1.24 ns at SS in RVT cells against 1.17 ns available, and closes only in faster cells.
     - Profiles move to a flip-flop table and the headroom (threshold minus length) is computed while the queue state is read. The loop is then a compare of the forwarded occupancy.
     - first placed timing of the slice at SS with scan flops, clock gates, OCV and uncertainty, in runs/
   * - S1
     - serious
     - A six-group packet has copy 1 accepted and dequeued at once, without the last-copy flag. Copies 2 to 6 are refused afterwards, the last refusal takes the count to zero and the pointer is released while a cell builder is still reading the buffer.
     - A dequeue never takes a copy of a packet still being admitted. It returns the empty flag and leaves the queue unchanged.
     - bench run multicast (late-refusal case)
   * - S2
     - serious
     - With ``bist_mode`` high when the core reset ends, the walk waits and register accesses are blocked behind it. BIST starts on a register write, so it can't be started.
     - Register accesses are held only during reset and while the walk actually runs.
     - bench run bist (``bist_mode`` high from power-up)
   * - S3
     - serious
     - A masked macro with a write-mask bit stuck enabled passes BIST, because March C- writes only full masks.
     - A masked-write pass on the three masked macros follows March C-. It writes inverted data with every other mask bit disabled, even bits and then odd, and checks the disabled bits.
     - BIST unit test tests/bist (mask fault case)
   * - S4
     - serious
     - The precomputed headroom wraps when the threshold is below the length. With a 1,000-byte threshold a 1,500-byte packet is accepted, and a threshold of 0 accepts nearly everything.
     - The subtraction's borrow is registered beside the headroom and forces a refusal.
     - bench run admission (thresholds of 0, length minus 1 and length)
   * - H1
     - serious
     - The shift constraints took in the functional crossing exceptions, so every path between ``clk_core`` and ``clk_reg`` lost its hold check and had its setup bounded by one period with clock latency ignored. The only paths that shift uses between the clocks run through the two lockup latches of the first top chain, whose purpose is hold across the two trees, and no timing run saw their margin: a chain crossing without its latch would have passed timing.
     - In shift the two clocks are one synchronous pair: setup and hold with clock latency on every path between them, and 2 ns of phase tolerance at the pins added to the uncertainty between them. Only the register port's D-pin crossings, which no shift edge captures, lose their hold check, with that reason.
     - sign-off of the top in shift at SS, TT and FF; flat timing's lockup table; ``make flat-lockup-damaged`` (runs/23)
   * - H2
     - minor
     - Flat timing allowed 100 drivers without parasitics, and 24 were found unnamed in every session, so a SPEF that lost a real net's parasitics could pass.
     - The 24 are named (three unused full-adder carry outputs in each slice copy), each checked to drive no load; any other driver without parasitics fails the run.
     - ``make flat-parasitics-damaged`` (runs/23)
   * - H3
     - minor
     - The SLVT share was given for the placed slice alone, while the limit counts the cells of the block.
     - The area report counts threshold voltages on both routed levels and on the block of eight slices and the top.
     - ``make area-report`` (runs/23)
   * - H4
     - minor
     - The specification's cell table showed placed counts of earlier layouts, and did not say what the layout adds to the synthesized netlists, 20% over the requirements' estimate in all.
     - The slice's planned size follows its routed count, and the area report names each added cell by the layout step that added it.
     - ``make area-report`` (runs/23)
   * - P1
     - serious
     - Hold repair padded every scan chain link to the functional target of 25 ps, although a link near its target loses at most about 7 ps between the estimate and extraction. In release 1.0, 1,419 of the slice's 1,605 hold buffers fed a scan input.
     - The links are repaired to 14 ps, derived from their measured loss and the cost of flat timing; every other endpoint keeps 25 ps. ``make hold-loss-slice`` fails where the target falls under that derivation.
     - ``make hold-loss-slice``, sign-off slack of both levels and flat timing at FF (runs/25)
   * - P2
     - minor
     - The run records put the scan hold buffers down to chains that link flops under different clock gates. The slice has two clock gates, and only 130 of its 4,832 links crossed between gate groups.
     - The chains are stitched by clock gate group and then by location (7 links between groups). The hold target, not the stitching, was the cause (P1).
     - scan stitch log and area report (runs/25)
   * - P3
     - serious
     - Timing-driven placement timed on ideal clocks and kept the buffers of its own repair passes to the end: 1,365 in each slice and 2,225 in the top, while the slice ended 78 ps and the top 25 ps above the setup target.
     - Placement keeps none of them, and repair after the tree adds what the built tree needs.
     - area report and sign-off slack of both levels (runs/25)
   * - P4
     - serious
     - The router's repair at the top's global route buffered 3,145 nets into or over the slices against noise that no limit asks for: 4,899 buffers, most of the top's 4,079 repeaters. Sign-off has no crosstalk analysis, so the margin they buy is not measured either.
     - The noise cures are off at the top, and slew, load and wire length are repaired to their limits alone. The risk of crosstalk on the spine wires is open in the README.
     - sign-off electrical and slack of the top (runs/25)
   * - P5
     - minor
     - The collar check reported no collar level on ``u_link2``'s write enable. The collar is there (one AO32 cell), but timing repair had fed two of its pins from two buffers of the same signal, and the check counted them as two functional inputs.
     - Inputs that carry one signal through buffers or inverters count as one. No RTL change is needed.
     - ``make netlist-checks`` (runs/25)
   * - P6
     - minor
     - The README gave release 1.0 a tag that the repository as landed does not carry.
     - The README names release 1.0 by its commit, 31456c3, and says how it is rebuilt.
     - README
   * - P7
     - minor
     - The count of DRC windows checked over several draws was made by hand from the draws' notes. The sign-off reports give each draw's window count but not which windows it drew, so windows drawn twice could not be told apart.
     - ``scripts/drc_windows.py`` finds the 10 um tile of each drawn window from the window's own GDS cut, refuses a cut that fits no tile or several, and counts the distinct tiles over all draws.
     - the draws of runs/25
   * - E1
     - serious
     - Spare flops left off every chain would fail the floorplan check's rule that every scan flop is on a chain, and the chain counts of the scan flush and the pin map.
     - Spare flops are stitched into the chains in the base, clocked by ``clk_core`` and free of dont_touch. The slice's chains have 610 flops each.
     - CI's floorplan check, scan flush of the base and of the ECO (runs/27)
   * - E2
     - serious
     - A top ``[frozen]`` table whose start is the top's final DEF itself cannot run, so the top's ECO run fails.
     - The top's ECO step writes its own final database and DEF from the base top's, and the base's DEF is the start.
     - frozen check of the top's ECO run (runs/27)
   * - E3
     - minor
     - An overflow and a clear in one cycle cannot be seen at the ports, since a register write is in flight from its request to its acknowledge.
     - The interface allows either outcome for an overflow while the write is in flight, and the patched RTL asserts that an overflow in the cycle of a clear leaves the bit set.
     - the patched bench's grants run (overflows before, during and after a clearing write) and the assertion ``a_overflow_kept``
   * - E4
     - serious
     - CI without the ECO's mutants and coverage would let an untested change land.
     - CI runs lock, design, bench, mutants and coverage of the top's ECO configuration and lock, design and bench of the slice's.
     - ``make ci`` (``eco-rtl-top``, ``eco-rtl-slice``)
   * - E5
     - serious
     - Spares at 2% of the logic cell area, about 80 islands a slice and 6,400 cells in the block, would break the 220,000-cell target.
     - 40 islands a slice and 8 in the spine, 1.19% of the block's logic cell area (3,280 cells).
     - area report of both base levels (214,420 logic cells, runs/27)
   * - E6
     - serious
     - The first change list tapped nets that had wires on M5 and M6. Routed again below M5, they lost those wires, and 8 nets changed on the frozen layers.
     - The change list names only nets wired on M1 to M4 (another net of the same function where there is one), and the ECO script refuses a changed net with wires on a frozen layer.
     - the ECO script's check, and the slice ECO run's frozen check (runs/27)
   * - E7
     - minor
     - The router moved a jog of a neighbouring net to make way for the changed nets, so 55 nets were rerouted where the change needed 54. Holding the other nets by dont_touch did not stop it.
     - The changed nets are routed while every other net is held as special wiring of the same shapes, which the router never moves, and their wiring is merged back into the edited database.
     - nets rerouted in the slice ECO run's frozen check (runs/27)
   * - E8
     - minor
     - The change list took address bits 1:0 straight from their ports, and the sign-off's port buffer check refused two ports that met logic.
     - Each is taken through a spare buffer.
     - electrical check of the slice ECO run (runs/27)
   * - E9
     - serious
     - With the refuse-all bit in bit 12, its read-back gates left reg_rdata[12] 0.9 ps of setup at the flow's estimate. Bits 21 to 30 had 155 to 176 ps, against 86 to 121 ps for bits 0 to 20.
     - The bit is bit 23, and both writes are taken in WRITE_SETTLE, which the ECO decodes from the state register alone. The RTL patch, the bench and the interface follow.
     - slack check of the slice ECO run, equivalence of the ECO'd layout with the patched RTL's synthesis (runs/27)
   * - E10
     - serious
     - The collar check passed a collar cell whose BIST input took the functional write enable. The BIST fault runs catch that copy in the slice, but at the top only in four of the eight slices, since the damaged enable follows ``deq_turn``.
     - The collar check also asks that each SRAM input follow the BIST engine's registers alone with ``bist_mode`` held, and ``make collar-check-damaged`` passes only when both damaged collar copies are refused.
     - ``make netlist-checks`` (runs/27)
   * - E11
     - minor
     - The first ECO wiring missed setup by 80 ps: a decode of seven x1 gates on spares 15 to 30 um apart, behind the address ports' 500 ps budget.
     - The decode is shallower (five levels from the address decode), and the gates of the paths with the least slack come first in the change list, so they take the nearest spares.
     - slack check of the slice ECO run (runs/27)
   * - G1
     - serious
     - Applying release 1.2's patches to the RTL and bench while CI still runs the ECO's targets makes the build apply them again to a patched copy, which undoes them silently or fails; and with the new bench locked, CI fails until the bench matches it.
     - The fold of both patches and the removal of the ECO's targets, configurations and design files from the build and CI land in one commit, first. The ECO step keeps its rules, which take a change list and patches by name, and refuses a patch that was applied already.
     - CI's lock, design and bench checks on the folded sources (runs/29)
   * - G2
     - serious
     - A slice power target of 70 mW takes the top's static drop to about 2.08% against its 2% share, and a top run that still counts 62.7 mW a slice would pass falsely.
     - The target is 66 mW, the top's power configuration counts each slice at its new measured power rounded up, and the grid is strengthened only on a drop report's reason.
     - the top's whole run's drop figure with the new slice power (runs/29)
   * - G3
     - serious
     - Useful skew cannot mend the enqueue ready path, since that register launches an output port and its clock is held near the mean arrival.
     - The path class is planned as an RTL or placement fix.
     - flat timing at the new period and the sign-off's clock check (runs/29)
   * - G4
     - serious
     - The release run compares its main figures with ``runs/signoff.csv``, which holds release 1.2's period and slack, so a clean release run fails its record check.
     - The final work build's whole runs are recorded first.
     - the release run's record check (runs/30)
   * - G5
     - minor
     - A utilization ceiling of one point above 53.6% would let the slice drift from the specification's 53%.
     - The ceiling is 53.4% without tap cells, the figure that rounds to 53%.
     - the area report (runs/29)
   * - G6
     - serious
     - Release 1.2's hold repair padded each enqueue input's shared stem, 47 ps in the slice and 42 ps at the top on ``s3_enq_data[48]``, so the long ready and copy-count paths from the same input carried the delay too. Release 1.2's slice timed at the faster grade's constraints missed its enqueue paths by 2.2 ps, and its top's pipe inputs by 35.8 ps.
     - Each enqueue input's loads that miss the hold target get delay buffers of their own, on the short branches alone, before the flow's repair runs, and the slice holds 25 ps of early arrival on its enqueue inputs, so the top needs no hold buffer on them.
     - the slice's and top's whole runs and flat timing at both periods, and the path classes of runs/29
   * - G7
     - serious
     - The slice's enqueue and release budget of 580 ps left 40 ps for the top between its pin and the slice's, and release 1.2's top spent 39 ps in the port buffer of its worst enqueue input, 42 ps in a hold buffer behind it, and had its mean clock arrival 16 ps later than the slices'.
     - The slice budget is 600 ps (540 outside the top, 40 for the top's port buffer, 20 for the wire and the later mean arrival), and the top's hold buffer is gone (G6).
     - flat timing at both periods (runs/29)
   * - G8
     - minor
     - With SLVT allowed at the top, synthesis mapped one of the four row reset muxes as AO222, which the netlist edit that takes out the mux's consensus term did not know, and the top's floorplan stopped.
     - The netlist edit also takes the term out of an AO222.
     - the top's floorplan and the top's whole run (runs/29)
   * - G9
     - minor
     - A spine leaf stage of the top's clock tree, added back after one was taken out, was given the taken-out stage's net name, which stayed on the leaf net, and the tree step stopped.
     - The added stage gets a net name of its own.
     - the top's clock tree step and the clock report (runs/29)
   * - G10
     - serious
     - On the first slice of release 1.3, built with the chain links' 14 ps target, ``make hold-loss-slice`` failed: the near links lost up to 9.2 ps, which with flat timing's 6 ps needs 16 ps.
     - The links' target is 16 ps (specification, section Hold repair targets).
     - ``make hold-loss-slice`` on the final slice (runs/29)
   * - G11
     - serious
     - ``make flat-timing-830`` copied the top's constraints with every ``set core_period`` line replaced, so shift's own 100 MHz became 1204.7 ps and every shift path failed (-2,937 ps). A copy that missed the period line would instead have timed the faster grade again under the slower grade's name.
     - The period is replaced in ``clocks.sdc`` alone, and the target stops unless the copy of ``clocks.sdc`` holds ``set core_period 1204.7`` and every other copied file keeps its own period.
     - ``make flat-timing-830`` on the 1.3 layouts, and both guards seen to refuse a bad copy (runs/29)
   * - G12
     - minor
     - Flat timing holds the drivers without parasitics to a list by instance name, and the slice's new synthesis named other unused full-adder carries: make signoff's flat timing failed in every session.
     - The list names the new four, each seen to drive a net with no load; flat timing still refuses any other driver without parasitics and any listed one that has them.
     - ``make flat-timing`` and ``make flat-parasitics-damaged`` (runs/29)
   * - T1
     - serious
     - The integration notes drive both clocks from one source, so a pattern meant to pulse ``clk_core`` alone pulses ``clk_reg`` within 2 ns too. The register port's flops and synchronizer stages then capture instead of holding, its D-pin crossings race, and such patterns miscompare on those bits. A clock group in the capture constraints would drop the bound that sign-off keeps on crossings.
     - Each capture pulses one clock alone, and the tester must drive the two clock pins independently in capture (specification, Scan test; integration notes, Test; the pin map). The pattern file has one capture procedure for each clock. The capture constraints bound the paths between the clocks to one period without clock latency and drop their hold check, and the pattern simulation asserts the rule on every pattern.
     - the capture mode in both whole runs and in flat timing, and the pattern simulation with its both-clocks damaged copy (runs/31)
   * - T2
     - serious
     - A slice's 820 memory inputs leave its faults that only a memory observes untestable by one capture with the memories as black boxes, and with ``bist_mode`` held low the collars' BIST side and select are untestable by any capture. Observation points on the inputs would need about 100 um2 against the 31 um2 left under the utilization ceiling.
     - The coverage report measures the loss by class and module and the ceiling that the procedure allows, before any cure is counted.
     - the coverage report (runs/31)
   * - T3
     - serious
     - The memory models start at zero and take an unknown enable as no access, so in the pattern simulation a memory-fed bit that the generator failed to mask would compare equal, and a part with other contents would fail good dies.
     - The pattern simulation uses memory models that start unknown and write unknown data on an unknown enable or address, and a copy of the patterns with one memory-fed bit unmasked must fail.
     - the pattern simulation and its damaged copies (runs/31)
   * - T4
     - minor
     - A possibly detected fault, whose faulty machine reads an unknown memory word, cannot pass a four-state compare, so asking every undetected fault drawn to pass would call a correct generator wrong.
     - The faults that must pass are drawn from UD, AU and ND, and a PT fault drawn must give an unknown value or a mismatch at its named bit.
     - the agreement runs (runs/31)
   * - T5
     - serious
     - The routed top holds its eight slices as one module, so a fault planted in it lands in all eight, and a fault tied off in one slice (its ``slot_phase``) is detected through another.
     - Each fault drawn inside a slice is planted in a renamed copy of the slice module that the drawn instance alone uses.
     - the agreement runs (runs/31)
   * - T6
     - serious
     - The first inversion table of the chain tracer took a slice's cells after the slice's own inversion, so on the 16 chains whose slice part inverts every cell was one inversion off. The scan flush, which checks each chain's total inversion alone, could not see it.
     - The slice's cells take the inversion before the slice. The pattern generator compares the table with its own shift of every cell, and the pattern simulation checks every flop's loaded bit after each load.
     - the generator's chain check and the pattern simulation's load check (runs/31)
   * - T7
     - serious
     - The generator credited faults to the chain test on a fault-free starting state: a scan enable stuck at 0 behind an enable-hold, stuck clock lines and a stuck scan input named at a strobe whose expected value equals the stuck value. In four-state simulation those strobes are unknown or equal, so the named detection was not there.
     - In the chain test the faulty machine starts from unknown bits: a flop's functional inputs read X in shift and a flop without a shift pulse loads X. Only a constant injected on the serial path is DT, named at the first unload strobe whose expected value differs, and the rest is PT. A stuck clock line gives an unknown capture too, never the loaded bit.
     - the agreement runs (runs/31)
   * - T8
     - minor
     - The integration notes said that every chain inverts between its pins. Each slice's chain 0 and the four top chains invert and the other 56 do not.
     - The notes give the inversion per chain from the pin map's chain table, which the tracer writes.
     - the pin map and the pattern simulation (runs/31)
   * - T9
     - minor
     - The generator stopped with a memory fault on a netlist with no clock, the known-answer test of a redundant fault, because its pattern writer looked up the capture clock of a pattern that had none.
     - A netlist without a clock gets one capture procedure that forces the inputs and strobes the outputs.
     - the known-answer tests in CI (runs/31)
   * - T10
     - minor
     - In an early run a net of the fault cone with no reader kept the good-machine literal of an earlier fault in the SAT encoding, and 66 faults that the final patterns detect were called redundant. A fault that the chain test possibly detects could likewise be turned from PT into UD by a later proof.
     - Every net of the cone gets its own literal, every UD-redundant and UD-blocked fault is simulated against the final patterns in each run (none detected), and a PT fault keeps PT.
     - the generator's run report (runs/31)
   * - U1
     - serious
     - The core reset is synchronized on assertion as well as release and retimed in the spine, so credits came for three cycles after ``rst_core_n`` fell; after a reset of two edges they came after the pin had risen. A scheduler that took its count to zero at the fall held five or six credits a slice and overflowed the grant queue, and the grants lost got no descriptor.
     - ``gnt_credit`` is held low by the AND of the synchronizer's two flops until the retimed reset holds the spine's credit register, so no credit comes from the cycle after the fall until each walk returns four. The scheduler drives the pin from a ``clk_core`` register and takes its count to zero at the first edge at which the pin is low, without counting a pulse of the cycle of the fall (Moguer-QM interface, section Core reset alone).
     - bench ``+test=core_reset``: eight resets of two to five edges at full grant rate, counted from the first edge with the pin low or from the rise (runs/35)
   * - U2
     - serious
     - A count read took the next enqueue slot whatever the input register held. Back-to-back reads of ACCEPTED and DROPPED took a slice with a packet stream, one packet in three with two groups, to 297.5 packets per us at 1.2047 ns, under the requirements' 298.
     - A read takes a slot that the input register leaves empty, or one from a held packet after waiting 23 slots, so reads use at most one slot in 24.
     - bench ``+test=same_queue``: the rate run at 1.2047 ns, 304.5 per us (runs/33)
   * - U3
     - serious
     - Above 512 descriptors the upper pool banks and the second remaining-copy bank had their BIST inputs tied off, so BIST passed whatever they held.
     - They take the BIST commands of pool bank 0 and of the first remaining-copy bank and report as BIST_RESULT memories 10 to 12.
     - ``make bist-unit``: a slice of 1,024 descriptors with a fault in each added memory (runs/33)
   * - U4
     - serious
     - A credit stop gated by the pin itself makes a path from ``rst_core_n`` through one gate to ``gnt_credit`` within one cycle. Beside ``gnt_credit``'s 660 ps outside, the half period that the limits give every input they do not name leaves that path less than nothing at 1.1377 ns and at 1.2047 ns.
     - The stop is taken from the synchronizer's two flops alone, so no path runs from the pin to ``gnt_credit``, and ``rst_core_n`` keeps the half period. ``gnt_credit`` may pulse in the cycle in which the pin falls, which the scheduler's rule leaves uncounted.
     - the top's whole run, sdc check's ``input_delay`` items in func and bist (runs/35)
   * - U5
     - minor
     - Once count reads waited for an empty slot, the bench's read raised just before a packet no longer fell between its copies, so a dequeue that lost the copy stage's admission match passed every run (a surviving mutant of the top).
     - A second run holds the input register with packets of empty bitmaps while the read waits its 23 slots, so that the read's slot falls between the two copies of the next packet in every slice.
     - the top's mutant run (runs/33)
   * - U6
     - minor
     - The pattern generator does not model a scan enable fault in shift: a buffer input of a slice's scan enable tree stuck at 0 is left not detected, while the chain test detects it in simulation, and the scan enable pins stuck at 0 are counted untestable.
     - None yet: the coverage is low by these faults, never high. The agreement runs failed on such a planted fault on release 1.5's layout; on release 1.6's their sample of 40 faults holds none, and they pass.
     - ``make pattern-agree`` (runs/33, runs/35)
