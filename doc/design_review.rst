..
   ===========================================================================
   design_review.rst  Review findings against the plan and their cover
   ===========================================================================

========================
Yoakum-OCC Design Review
========================

1 Review
========

The architecture plan, from which the Yoakum-OCC Specification was written,
was reviewed before design work by reviewers who had no part in it and had
only the requirements and the plan. They worked concrete cases through it,
recomputed its budgets and reported only faults that they could show. The plan
was fixed for findings R1 to R11. A second review of the plan found R12 to R15,
each of which held for the plan and is fixed in this design. A third review,
after release 1.0, covered the floorplan change of the plan (bank pairs packed
in two halves, fill control pins beside the fill logic, crossbar slot
registers at the centroid of the bank channels and a longest read net of
165 µm) and found R16 to R20.

The reviewers checked the following and found them sound: distinct banks and
tag memories for one footprint, tile and tag widths, the level range at the
coordinate extremes, macro area and the 236 by 169 µm outline at 46%, bank
rows and pin channels, edge pin counts, crossbar track demand at the channel
mouths and the centre cut, the SRAM read and issue stage budgets, port
budgets, SRAM hold at FF, and the cell estimate.

2 Findings
==========

The findings are listed in the next table. The status gives the result of
the covering bench run in the sign-off of the release run (closure attempt 5,
the clean ``make signoff`` of commit 3ae55bf, runs/release_1_0.rst), whose
RTL and bench are those of commit b1b1c42, or of the run named in the status
column. Bench runs are runs of the top-level testbench (``tb/occ_tb.sv``),
named by their ``+test`` argument. R16 to R20 concern the packed floorplan
of release 1.1. Its three whole runs, closure attempts 6, 7 and 9, each
missed sign-off; the ECO stage's trial 4 on attempt 9's routed database
(runs/closure_1_1.rst, section 12) read SIGNOFF PASS. The status of R16 to
R20 gives what the release run of release 1.1 read (the clean ``make
signoff NUM_CORES=8`` of commit 013365c, runs/release_1_1.rst) and what
the release run of release 1.1.1 read (the same of commit ef284ac,
runs/release_1_1_1.rst), which changes the clock tree and the routes, and
what release 1.1.2, the layout of the register-port fix, read (the
clean run of commit 49992e1 and the sign-off checks of its layout,
runs/release_1_1_2.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 8 34 30 15 8

   * - No.
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
     - Status
   * - R1
     - high
     - With ``vout_ready`` low, clusters 0 to 30 hold reorder entries, a fill
       beat blocks cluster 31, and cluster 32 issues on lane 0 into entry 0,
       which still holds the verdict of cluster 0. That verdict is lost and
       the output deadlocks.
     - The reorder entry is reserved in arrival order when a cluster enters
       the issue queue, and a cluster enters only when an entry is free.
     - ``+test=backpressure``
     - passes
   * - R2
     - high
     - Two clusters in one tile use the same tag parity, and a rule that such
       clusters conflict kept them from pairing although each lane has its
       own tag copy. The modelled rate fell to 1.06 clusters per cycle in
       order and 1.21 with the window.
     - Lanes conflict only on one bank at different slots. A tag memory is
       blocked only by the tag write of a fill beat.
     - ``+test=latency,pair``, ``+test=workload``
     - passes
   * - R3
     - high
     - A core reset between the acknowledge of the core and its arrival in
       ``reg_clk`` left the request high while the core waited for it to fall,
       so ``reg_ack`` never rose. Releasing ``reg_rst_n`` before ``rst_n`` and
       accessing at once hung in the same way.
     - The register side drops its request while it sees the core in reset,
       keeps the access and raises the request again afterwards. ``rst_n``
       lasts at least 4 ``reg_clk`` periods so that the register side sees
       it.
     - ``+test=reset``
     - passes
   * - R4
     - high
     - The macro Liberty charges 1.345 pJ on each clock edge, 3.0 mW per macro
       at 1.125 GHz, and sign-off adds the stated 1.2 and 0.3 mW. The total is
       about 128 mW (3.2 W/mm²) against the 51 mW assumed, and one feed point
       per bump would give about 5% drop.
     - Each macro clock is gated on its accesses, the grid is sized for about
       130 mW, and each bump feeds several points on the straps beneath it.
     - Own IR estimate at the floorplan, ``signoff`` power and ir
     - passes: own estimate 16.2 mV on VDD and 19.6 mV on VSS against 21 mV
       at the floorplan, sign-off 12.9 mV (1.84%) on the workload (closure
       attempt 5, the release run, runs/release_1_0.rst)
   * - R5
     - medium
     - A completed tile stayed in progress. A refill of it with swapped depths
       kept the tag valid, and a cluster reading between beats saw row 0 new
       and rows 1 to 3 old. Its maximum fell from 0xF000 to 0x1000, and a
       visible cluster at 0x8000 was culled.
     - Completing a tile ends the tile in progress, as do a reset and the
       start of a sweep, so every refill invalidates at beat 0. R12 tightens
       the beat rule.
     - ``+test=refill``, ``+test=random``
     - passes
   * - R6
     - medium
     - With a purely synchronous reset, ``cin_ready`` and ``fill_ready``
       stayed high for up to three edges after ``rst_n`` fell, and clusters
       and fill beats taken then were lost in reset.
     - The handshake outputs are flip-flops that fall at the edge at which the
       domain enters reset, so no transfer completes while the logic behind a
       port is in reset. A transfer completed before that edge is part of the
       traffic that the reset clears. The first fix, gating by an
       asynchronously asserted reset, was replaced under R14.
     - ``+test=reset``
     - passes
   * - R7
     - medium
     - The maximum of 36 texels needs six compare levels and the cull compare
       a seventh, but the plan gave two cycles of three levels. The last
       needed about 809 ps against about 750 ps.
     - The reduction takes three cycles of two levels, with the compare in
       the third. The latency is 9 cycles, with one in reserve.
     - Routed timing at SS, ``+test=latency,pair``
     - latency 9 passes; routed setup +7.5 ps at SS after the ECO stage
       (-7.6 ps before it, on the reduction), sign-off of closure attempt 5,
       the release run (runs/release_1_0.rst)
   * - R8
     - medium
     - A fill beat takes a whole bank row, and the rate claim left fills out.
       The rate was 1.89 without fills, 1.79 at one tile every 32 cycles and
       1.47 at one every 8.
     - The workload states and justifies its fill rate, and the model gives
       the rate against the fill rate. Write buffers per bank (about 1,150
       more flip-flops) are not adopted, because the fills of the pyramid
       builder average about 1% of cycles over a frame.
     - ``+test=workload``, model table of rate against fill rate
     - passes, 1.794 against 1.802 predicted
   * - R9
     - low
     - In shift mode the SRAM enables came from scan data, so the tags filled
       with random valid entries, and traffic without a reset could cull
       against random depths.
     - The SRAM wrappers hold chip enable and write enable low while
       ``scan_en`` is high, and functional operation after scan starts with
       a reset (both resets under R15).
     - ``+test=scan``
     - passes
   * - R10
     - low
     - A choice of FOOTPRINT_TEXELS by nearest size could pick 2, which builds
       the same hardware as 3 and culls at coarser levels.
     - The choice is between 4 and 3, by the cell count at the first
       synthesis.
     - Cell-count record of the first synthesis
     - done, FOOTPRINT_TEXELS = 4
   * - R11
     - low
     - The stage budget used 55 ps clock to Q, where ``SDFHx1`` at SS gives 59
       to 90 ps, and had the SRAM figures of 218 and 240 ps swapped.
     - The budget is restated with 70 ps (737 ps per stage), with 218 ps in
       the macro Liberty and 240 ps after the 10% derate.
     - Routed timing at SS
     - passes: routed setup +7.5 ps at SS, sign-off of closure attempt 5,
       the release run (runs/release_1_0.rst)
   * - R12
     - high
     - After a sweep or reset cut a tile short, its remaining beats 2 and 3
       arrived. Beat 2 counted as a first beat and beat 3 completed the tile,
       so the tile became valid with rows 0 and 1 holding whatever the slot
       held before, old and new data mixed.
     - Beats come in order 0 to 3, and only beat 0 starts a tile. Any
       out-of-sequence beat writes the tag invalid and ends the tile.
     - ``+test=refill``, ``+test=sweep``
     - passes
   * - R13
     - high
     - A core reset during the register acknowledge cleared the written
       register after the register side had taken the access as done, so the
       access was lost instead of repeated.
     - The register side keeps each access until its acknowledge has been
       delivered (``reg_req`` seen low with ``reg_ack`` high) and repeats it
       if the synchronized core reset is seen first. The Yoakum-OCC Interface,
       section 6.1, gives the window of 3 ``reg_clk`` periods in which an
       acknowledged write can still be cleared.
     - ``+test=reset``
     - passes
   * - R14
     - medium
     - The asynchronous assertion of a reset reached synchronous port outputs
       through gates, so an output could fall inside the setup window of the
       neighbouring register, and the two sides could disagree on a transfer.
     - Assertion is synchronized as well as release, and the port handshake
       outputs come from flip-flops on the clock of their port. The core
       reset is synchronized into ``reg_clk`` for ``reg_ack``.
     - ``+test=reset`` (ordering at the ports)
     - passes
   * - R15
     - medium
     - After scan, a core reset alone left the register side in its shifted
       state, so it could carry out a random write once the core left reset.
     - Both resets, overlapping and each for at least its minimum length, are
       required before functional operation after scan. With any overlap the
       register side holds no access after them: it issues an access only
       while its synchronized reset is low and after it has seen the core
       reset released at two edges in a row, and its request to the core is
       high only while an issued access waits (Yoakum-OCC Specification,
       section 7).
     - ``+test=overlap`` (a write in flight, both resets at 40 ns with 1 to
       8 ns of overlap and the core released first, at 20 ``reg_clk``
       phases for each overlap, every register read back);
       ``+test=start +first=scan`` and ``+first=both`` (every flip-flop and
       memory from a random state, the register side in IDLE with a write
       request high with seed 571 and in DONE with one with seed 69844, then
       both resets with 1 to 8 ns of overlap, the core released first);
       ``scripts/reset_xsim.tcl``, sequence ``core_first`` (four-state, from
       the unknown state); ``+test=scan``; ``+test=start`` with each reset
       alone
     - passes on the RTL (bench) and, for ``scripts/reset_xsim.tcl``, on the
       synthesized netlist; the random scan state is that of the RTL, where
       the scan ports are tied, and the gate-level chains are flushed by the
       own scan shift simulation
   * - R16
     - high
     - The first bank reach of about 135 µm lies below the least reach of a
       common centre for this bank arrangement (164.9 µm with the pairs
       spread, 143.7 µm with them packed about a 16 µm gap), so no placement
       can meet it. The own bank-route check failed on release 1.0.
     - The pairs are packed in two halves about a 16 µm centre gap, the slot
       registers are placed at the centroid of the bank channels, and the
       longest read net is set at 165 µm, derived in the Yoakum-OCC
       Specification, section 10.2. The read stage budget is restated at
       that length (section 11).
     - ``scripts/bank_routes.tcl`` at 165 µm
     - closed. The check fails on the release 1.0 database (205.6 µm at
       bank 8, banks 0, 8 and 12 over, floorplan record, section 5). On the
       packed floorplan it failed on bank 8 alone in closure attempt 7
       (172.4 µm) and passed in closure attempt 9 (151.9 µm at bank 0,
       floorplan record, section 7), but attempt 9 missed setup at SS by
       4.0 ps. Closed in the release 1.1 run: the check passes at
       152.1 µm (bank 0), with SIGNOFF PASS (floorplan record, section
       8). Release 1.1.1 run: passes at 150.8 µm (bank 8), with SIGNOFF
       PASS (floorplan record, section 9). Release 1.1.2, the layout of
       the register-port fix: passes at 153.0 µm (bank 0), with SIGNOFF
       PASS.
   * - R17
     - medium
     - The 64 bit slices of the crossbar cannot all sit at the centroid. A
       square crossbar of 1,400 to 2,000 µm² puts its far slice 26 to 32 µm
       from the centre, which takes the corner bank to about 200 µm. The
       least reach of 143.7 µm also holds only with a centre gap near 16 µm.
     - Partly accepted. The derivation now names the allowance for the
       extent of the crossbar and the centre gap, which raises the least
       reach by half of any added width. The figure stays at 165 µm, because
       in the packed trial, with the crossbar centre at (147.7, 100.2) µm,
       the longest routed net of the farthest bank (178.4 µm) was within
       2 µm of the distance from its farthest read pin to that centre
       (179.8 µm). The slices that the far banks feed therefore lie near the
       centre.
     - Crossbar centre and bank routes in the floorplan record
     - closure attempt 9: the finding held. In attempt 7 the crossbar's read
       multiplexer lay in bands 16 to 26 µm north and south of the slot
       registers, and bank 8's net ran 27 µm past its placed reach to the far
       band (172.4 µm). With the cells that only column 0's banks drive held
       in the crossbar region, attempt 9 centred the slot registers at
       (125.3, 89.0) µm and read 151.9 µm at most (floorplan record,
       section 7; closure record, section 8). The release 1.1 run keeps
       that placement: slot registers at (125.272, 88.950) µm, 2.1 µm from
       the centroid, and 152.1 µm at most (floorplan record, section 8).
       The release 1.1.1 run keeps it: slot registers at (125.273,
       88.953) µm and 150.8 µm at most (floorplan record, section 9).
       Release 1.1.2: crossbar centre from the slot registers at
       (124.305, 89.380) µm and 153.0 µm at most.
   * - R18
     - medium
     - The packed half-rows draw about 4.4 W/mm² against a grid sized for an
       average of about 3.3 W/mm², which would give about 28 mV of drop over
       the rows.
     - No change. With every macro clocked every cycle, the own IR estimate
       read 19.5 mV on VSS for the packed floorplan (closure attempt 6)
       against 19.6 mV spread, both within 21 mV. Sign-off read 12.9 mV on
       the workload in release 1.0.
     - Own IR estimate at the floorplan, ``signoff`` ir
     - release 1.1 run: sign-off 12.9 mV (1.84%) on VSS and 8.5 mV
       (1.21%) on VDD on the workload, within 21 mV; the own estimate at
       the floorplan 19.5 mV on VSS and 16.2 mV on VDD, within 21 mV.
       Release 1.1.1 run: the same four figures. Release 1.1.2:
       sign-off 13.0 mV (1.86%) on VSS and 8.5 mV (1.21%) on VDD; the own
       estimate 19.5 mV on VSS and 16.2 mV on VDD.
   * - R19
     - low
     - The 3% bound is taken at 0.70 V (21 mV), while the timing corner runs
       at 0.63 V, where 3% is 18.9 mV.
     - No change. Sign-off judges the drop at the supply of the power
       corner. Dynamic current scales with the supply, so the drop as a share
       of the supply changes little between the two voltages.
     - ``signoff`` ir
     - release 1.1 run: sign-off ``ir`` passes (2 of 2), 12.9 mV
       (1.84%). Release 1.1.1 run: the same. Release 1.1.2: passes,
       13.0 mV (1.86%).
   * - R20
     - low
     - The last reduction cycle holds two compare levels and the depth
       compare, which leaves about 75 ps for the verdict write.
     - No change for this floorplan. The built design meets setup at SS
       (+7.5 ps worst in release 1.0, on a port path). The reduction units
       move with the crossbar, so their last cycle is read again on the
       release 1.1 run.
     - Routed setup at SS, reduction paths
     - fails in closure attempt 9: at SS with sign-off's extraction the first
       stage read +13.7 ps and the second +22.1 ps, and the verdict write
       -4.0 ps on 4 endpoints, the miss of that run (attempt 7: +15.9,
       +17.6 and +24.3 ps). The verdict writes were clocked 31 to 36 ps
       before the mean; the ECO stage now clocks such registers later
       (specification, section 10.5, step 9), and in ECO trial 3 on attempt
       9's database sign-off read +7.6 ps of setup at SS, on a first-stage
       endpoint, with hold missed by 7.0 ps on the moved registers' scan
       inputs. Met in the release 1.1 run, which puts a delay cell ahead
       of those scan inputs (as trial 4): ``scripts/reduction_slack.tcl``
       read at SS with the run's extraction first stage +4.8 ps (the
       design's worst), second stage +20.0 ps, verdict write +15.7 ps and
       bank read +45.3 ps, with SIGNOFF PASS. Release 1.1.1 run, with the
       new tree: first stage +11.7 ps, second stage +22.4 ps, verdict write
       +10.0 ps and bank read +23.3 ps, with SIGNOFF PASS; the design's
       worst, +6.2 ps, runs from a second-stage register of lane 1 to
       ``u_regs.cull_pending[1]``. Release 1.1.2, the layout of the
       register-port fix, with SIGNOFF PASS: first
       stage +20.0 ps, second stage +17.3 ps, verdict write +23.8 ps and
       bank read +43.7 ps; the design's worst, +10.8 ps, ends at
       ``u_verdict.vout_data[7]``. Release 1.0 (3ae55bf) meets it (+7.5 ps
       worst, on a port path).
   * - Mutant 18
     - low
     - With 11 clusters queued, a new lane-0 cluster compared with position 10
       on bank 0 saw bit 0 of its column tile as 0. Tiles 2k and 2k+1 then did
       not conflict, both lanes issued together and the later cluster read the
       older tile.
     - No RTL change. The bench holds single clusters behind fill beats of
       their bank row so that each one enters next to the other tile of its
       pair.
     - ``+test=arrival``
     - caught (general draw 30 of 30 in the release run)
