Design review
=============

The plan was reviewed before the RTL was written, against the requirements alone and apart from its writing. Each finding below is a case that fails on the plan as it stood, with the fix now in the specification and
the test or run that covers it. Findings R1 to R11 come from the first review and S1 to S4 from a second reading of
the plan. F1 to F13 were found by the project's own runs after the RTL was written. The ring that F1 introduced was
reviewed in the same way. Its one fault, an empty-list case of S4 in the plan's wording of the credit rule, was
already closed in the RTL, and the plan now states the rule.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - All leaves read in cycle 1, and an L2 node that waits for its reload tuple first fires in cycle 8, so the root
       output register loads in cycle 14 to 17, over the 10-cycle budget
     - high
     - A node fires on two valid heads and takes a bubble when the reload tuple is late. Each FIFO stands at its
       parent's input and an empty FIFO passes a tuple to the parent's head register in the next cycle
     - Leaf-to-root latency bench (first entry after idle and worst over random lists)
   * - R2
     - Peer 3 sends one entry with index 0xFFFFFFFF and every other list is empty. An all-ones end marker cannot be
       told from the entry
     - high
     - A 33rd key bit ``end`` in every head, FIFO entry and compare
     - Bench run with index 0xFFFFFFFF from one peer and from all peers, the next step already arriving
   * - R3
     - Every peer sends an empty list, no window opens and no ``tx_end`` appears for the step
     - high
     - A step with no entry sends one beat with ``tx_count`` zero and ``tx_end``
     - Bench run with an empty step followed by a normal step
   * - R4
     - One index gets +0x7FFFFFFF, +0x7FFFFFFF, -0x80000000 and -0x7FFFFFFF. A clamp at each add gives -2^31 in peer
       order and -1 in another. A constant spare status bit is removed by synthesis
     - high
     - The late change widens lane sums and carry to 35 bits and clamps once at the combine output. The carry loop
       keeps 60 ps of slack at SS in release 1.0, and the new error bit joins the existing status and clear crossing
     - Combine loop slack in the placed timing report, and the late change's own bench run
   * - R5
     - Software writes 200 to ``DENSE_THRESHOLD``, then ``mgmt_rst_n`` alone returns the register to 128 while the
       core keeps 200, so a window of fill 150 goes out sparse while software reads 128
     - medium
     - After either reset ends, the register port sends the configuration again. The core returns its initial
       credits only after the copy that follows its own reset has landed
     - Bench runs of each reset alone with a threshold other than 128 and a fill between the two values
   * - R6
     - Each peer keeps one index in 256, so a window holds about 8 entries and needs 2.4 beats and row accesses for
       2 root cycles, which caps the rate near 3.4 entries a cycle
     - high
     - Only complete rows are written, and consecutive sparse windows share beats. The decision queue holds 32
       windows, since with one survivor a window each root transfer closes four windows and about ten decisions
       wait for rows on their way through the window SRAM
     - Workload run (at least 30% of entries in sparse windows under 64 survivors), a one-in-1,024 bench case, and
       the ``window_rates`` run's steps of windows of one survivor and of one or two, which fail below 3.95 entries
       a cycle
   * - R7
     - A contiguous window of 129 survivors fills 33 rows but takes 49 cycles to drain as 32 dense beats
     - medium
     - Only dense beats that hold an entry are sent, each naming its group in ``tx_group``
     - Bench case of back-to-back contiguous windows just above the threshold, with the rate printed
   * - R8
     - The four L1 nodes supply exactly the root width, so no finite FIFO reaches 4.0 entries a cycle on random
       lists, and the planned 16 and 32-entry FIFOs miss 3.8
     - high
     - FIFO depths set by the project's cycle model for at least 3.8 on random lists, and a second bar of 3.95 on
       evenly split lists
     - ``+test=workload`` and ``+test=peak`` against their goals in sign-off
   * - R9
     - With one clock gate per storage group, every FIFO and leaf row bit needs a hold mux, about 67,000 cells
     - high
     - One clock gate per FIFO row and per leaf row buffer, and ``ROOT_WIDTH`` chosen at the first synthesis
     - Cell count of the first synthesis in the run records
   * - R10
     - M5 and M7 are vertical, so the west edge offers no legal pin layer for the 120 west-end pins
     - high
     - West-end pins sit on the north and south edges within the west end
     - The project's floorplan check of pin sides and layers
   * - R11
     - The macros alone draw about 108 mW, so a grid pitched for 3% at 120 mW reads about 3.75% at 150 mW
     - medium
     - Strap pitch derived for 3% at 160 mW, checked against the workload's power at the first placement
     - Sign-off's ir check, and the drop estimate recorded at the first placement
   * - S1
     - Windows of 256 and 4 survivors alternate. With one whole window per SRAM, the third window waits about 63
       cycles for the first to drain, so a pair moves 260 entries in 128 cycles
     - high
     - The two window SRAMs form one 128-row ring with rows alternating between them, rows packed across window
       edges, and a queue of window decisions, so several closed windows can wait
     - Bench case of alternating 256 and 4-survivor windows with the rate printed
   * - S2
     - The sender holds a credit for peer 3 and is halfway through a chunk when ``rst_n`` alone is pulsed. After
       the reset the core returns two more credits, so the sender holds three for two buffers. A register port reset
       alone, read literally, also returns credits during live traffic
     - high
     - Initial credits follow only the core reset. The sender treats ``rst_n`` as the loss of every credit and open
       chunk, and the core drops beats until its initial credits have gone out
     - Bench runs of each reset alone in mid-traffic, with a sender model that keeps its own state through the reset
   * - S3
     - A 256-entry chunk sent as 63 full beats and two beats of two entries needs 65 rows of a 64-row SRAM, and the
       empty lanes of a middle row would be read as entries
     - high
     - Every beat of a chunk except its last carries four entries, and a short middle beat is dropped and flagged
     - Bench protocol-error run with a short middle beat and an illegal ``rx_keep``
   * - S4
     - An empty list sent as one beat without a credit lets a sender issue three end-of-list beats for one peer while
       the block has state for two buffers, so the third is lost and its step never ends
     - high
     - An empty list is a zero-entry chunk. It needs a credit and holds one of its leaf reader's three chunk
       entries until the reader consumes it. A credit is returned only while queued chunks plus outstanding
       credits stay below three, since an empty chunk takes no ring rows (found again in the review of the ring)
     - Bench runs with empty lists in consecutive steps while an earlier step waits for another peer, and the
       ``index_edges`` case of five empty lists from peer 0 while its first-level sibling lags, which fails unless a
       credit comes back for the third
   * - F1
     - Found in the workload run. With one chunk per SRAM, a step's list of just over 512 entries arrives as two full
       chunks and a short end-of-list chunk, which holds a whole buffer, so at step ends every peer's buffers are
       full and the root stalls up to 530 cycles (3.3 entries a cycle)
     - high
     - Each peer's two SRAMs form one 128-row ring with chunks packed back to back and rows alternating between the
       macros, and a credit returns whenever 64 rows are free
     - ``+test=workload`` against its goal, and the run record of the workload throughput
   * - F2
     - Found at the first placement. ``tx_ready`` arrives 420 ps into the cycle and held 290 egress pin register
       bits through hold multiplexers, -368 ps before repair
     - medium
     - The wide pin registers sit behind a clock gate whose enable is the only logic that ``tx_ready`` reaches
     - Placement timing in the run records
   * - F3
     - Found by the four-state reset simulation's reading of the synthesized netlist. Synthesis merged the 13 unit
       reset synchronizers fed by the core reset into one, since they are equal registers, so one flop drove every
       unit's reset tree
     - medium
     - A keep attribute on the synchronizer's process holds each unit's synchronizer apart
     - No check yet. The count was read from the run 3 netlist (8 synchronizer flops, four synchronizers)
   * - F4
     - Found at the first clock tree (run 4). The STATUS idle bit gathered the busy flags of every unit across the
       strip in one cycle, -121.9 ps before repair and -40.4 ps where repair stopped
     - low
     - Each unit's busy flag is registered first, and the interface says that IDLE follows the state two ``clk``
       cycles late
     - Timing after the tree in the run 4 record. The bench passes with the change
   * - F5
     - Found at sign-off S10 of run 10. Setup at SS in ``func`` missed by 8.3 ps on 12 endpoints, all from
       ``u_leaf_reader_p2.drain_position[0]`` to ``leaf_entry`` bits, through a tree of eleven BUFx16f and BUFx24
       with fanouts up to 102 pins (901 ps of path). Two position bits and the slot bit select every entry bit
       among twelve row bits, so their fanout grows with the row width
     - medium
     - Each leaf reader keeps one copy of the drain position and slot select for each group of eight entry bits,
       held apart in synthesis by a keep attribute, and the end marker and the entry bits of a group read that
       group's copy
     - Run 11's placement has no ``leaf_entry`` path among its failing ones. At its global routing, synthesis had
       merged the original drain registers into the first group's copies, which then drove the whole fanout and
       missed setup by 20.6 ps, so the original registers' process got a keep attribute too (flow synthesis keeps
       all four). The bench, coverage and latency bench pass with both changes. Run 11 itself kept the merged
       netlist and met setup at SS only after the flavor ECO (+0.18 ps at sign-off S11 to S15); run 12 carries both
       changes
   * - F6
     - Found at sign-off S10 of run 10. Scan input paths missed hold by up to 26.9 ps at SS after meeting the flow's
       15 ps margin at global routing, and 5 of 601 port registers lay up to 51.1 ps from the mean arrival (47.06
       allowed), chain ends among them, which the flow's clock report did not count. The egress pin registers behind
       their clock gate arrive earliest
     - medium
     - Each chain's head is taken among registers clocked up to 10 ps before the mean arrival and its tail among
       those up to 10 ps after it (20 ps in run 11), the flow repairs port paths against minimum delays 25 ps under
       the interface's, a buffer follows any clock gate whose port registers arrive more than 15 ps early, and the
       flavor ECO swaps the clock buffer of a port register still more than 44 ps (late arrival) from the mean and
       slows the launching register of a scan hop that misses hold
     - Run 11: scan input hold met at every corner at sign-off S11. Routing moved a tail chosen at +19.8 ps to
       +48.0 ps (S11); the ECO's port skew pass brought every port register inside 47.06 ps at S12 to S15, and its
       scan hop pass mended S11's last hold miss (-1.76 ps at FF) at S13. The 10 ps window and the gate buffer are
       in run 12, whose sign-off is still to come
   * - F7
     - Found in run 10's and run 11's trees. About 10,000 BUFx2 hold cells, a twelfth of the block, before scan
       inputs (3,145), logic (4,398), SRAM pins (1,623) and register inputs (902), since the platform bars the HB
       delay cells with every xp67 cell
     - low
     - The tree's hold repair may use the HB delay cells
     - Run 11: 5,262 hold cells against 10,068 on the same placement, and the hold margin met at global routing
   * - F8
     - Found in run 12's global routing. After the slew repair, three gcells were one track over on M6 above peer
       4's upper SRAM, on that SRAM's read data bus to leaf reader p4, whose registers sit west of the mirrored
       stack while its pins face east; over an SRAM, which blocks M1 to M4, M6 is the only horizontal layer, while
       the first route had used 28.7% of M6 and 5.5% of M7
     - medium
     - Global routing holds M5 to M7 back by 0.1 instead of 0.2. Turning the stacks so that their pins face their
       leaf readers was not tried
     - Run 12's global routing, resumed from its tree: no overflow at any of its routes (24.36% of the resource
       used at the first), setup +5.3 ps and hold +14.5 ps at SS. Its detailed route is still to come
   * - F9
     - Found at sign-off S11 of run 11. One corner spacing marker on M4 between the wires of two nets, which the
       detailed router's own check passed, and which no flavor ECO can move
     - low
     - The two nets are routed again in a window of the routed database cut down around them, with every other net
       kept as it was, and the new wires put back into the whole database (the late change's window route)
     - Sign-off S14 found no marker, and S15 passed with the pending row taken out

   * - F10
     - Found at sign-off S19 of run 13. One scan link, from ``u_formatter.u_window_writer.g_row[2].row[12]`` on
       clock tap 2 to the scan input of ``u_leaf_reader_p1.g_slot[1].slot_data[133]`` on tap 0, missed hold by
       7.2 ps at SS (7.7 at TT, 5.5 at FF) in both modes after +16.2 ps at global routing. Over run 13's 29,166 scan
       links, routing moved the hold slack of the 459 links between clock taps by up to -37.0 ps (-30.4 ps at the
       1st percentile), against -4.3 ps at the 1st percentile within one tap. The flavor ECO saw the miss but
       never found the link's launching register, since a timing path's pins run from the endpoint back
     - medium
     - Hold repair at global routing holds each scan link between clock taps to 30 ps more than its hold check
       (minimum delays on those links alone, taken off before the SDC is written), and the flavor ECO takes a
       path's launching register from its startpoint
     - On run 13's global routing: 614 more hold buffers, setup unchanged at +21.73 ps. On run 15's global
       routing the links between taps read +5.5 ps at worst with the extra margin. No sign-off has run on a
       database with the change yet
   * - F11
     - Found at run 15's tree and global routing, the first layout of the 32-entry decision queue. Bit 10 of every
       queue slot (the dense flag) missed setup by up to 34.7 ps at global routing. The path starts at the core's
       threshold register beside the register logic, crosses the die in three wire buffers (about 130 ps), runs
       through the fill compare and the push mux, and ends at slots clocked 150 ps before it
     - high
     - The window writer keeps its own copy of the threshold, a cycle behind the core's. A write is acknowledged
       only after the answer crosses to ``mgmt_clk``, so every window that opens after the acknowledge still uses
       the new value
     - Bench runs ``registers`` and ``window_edges`` (threshold writes and window decisions at every threshold
       edge) pass with the copy. No layout has run with it yet
   * - F12
     - Found at run 16's placement and tree. Setup missed by up to 70.1 ps at placement and 61.3 ps at the tree on
       the fill counters, first rows and handover counts of run writer channels 1 to 3. The four channels' band
       registers for the beat's side, count, last and end-of-list bits took the same inputs, synthesis merged them in
       spite of their keep attribute, and the survivors' loads were dealt among the channels without regard to
       place: channel 0's side register sat about 400 um from channel 0 and drove channels 1 and 2
     - medium
     - Each channel's control fields are held at zero unless the beat is for that channel, so no two copies take
       the same inputs; every use of them is qualified by the channel's ``band_valid``
     - The ingress unit bench and the bench, coverage and mutant checks pass with the change. Runs 17 and 18
       carry it; run 17 had no path from the band registers among its six worst endpoints at placement
   * - F13
     - Found at run 17's placement. The run writer's registered busy flag missed setup by 434.4 ps after repair.
       Synthesis had built the busy reduction of all four channels as one chain of seven AND gates whose stages lay
       in different channels, so the path crossed the die back and forth (1,318 ps of arrival)
     - high
     - Each channel's busy flag carries a keep attribute, which makes it a cut point for synthesis: the flag is
       reduced within its channel and one OR4 joins the four, so IDLE keeps its two-cycle delay
     - The synthesized netlist has four local cones of five levels and an OR4. The bench, coverage and mutant
       checks pass with the change. Run 18 carries it
