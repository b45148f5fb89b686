.. ===========================================================================
.. design_review.rst
.. Review findings of lifford_ord and their covering runs
.. ===========================================================================

=========================
lifford-ord Design Review
=========================

-----------
1. Findings
-----------

The architecture was reviewed before any design work against concrete failing
cases, and again after it was revised. Findings R1 to R12 come from the first
review and S1 to S5 from the second, and one reported fault was not taken.
Findings F1 to F6 were made later, in the testbench, the model checks and the
flow, C1 to C11 in the review of the sign-off of run 009, C12 to C15 in
that of run 014, and C16 in that of run 018. E1 to E4 come from the review of
the release 1.1 change plan, made against the requirements, the plan, the
release 1.0 RTL and a first draft of the RTL patch, before the ECO was run. Each is listed in the table below with its severity, the fix now in the
specification or the reason for none, and the testbench run or flow check that
covers it. Testbench runs are named as in the testbench.

=========  ==============================================  ========  ==============================================  ========================
Case       Failing case                                    Severity  Fix, or reason for none                         Covered by
=========  ==============================================  ========  ==============================================  ========================
R1         Flag F1 and write W in one fclk cycle. W took   critical  A request in the same fclk cycle as a flag      ordering
           F1's epoch but lay outside F1's stamp, so F1              takes the advanced epoch.
           left with a zero count before W issued, and
           the next flag checked only its own epoch and
           left before W's GO and data.
R2         Stamps compared on wrapping 6-bit counts. An    critical  9-bit counts with a window of 256, and          ordering, epochs
           ordered read waiting while 50 later P TLPs                in-order watermarks that record a reached
           leave, or a flag waiting on a slow GO while               stamp while the compare is in range. The bound
           over 128 requests pass, reads as not reached,             is derived in the Specification, section 5.2.
           and the queues stall.
R3         Write A holds slot 0 and has left east when     critical  The CQID carries a generation above the slot,   resets
           lclk is reset alone. Write B gets slot 0, A's             advanced at the end of every datapath reset.
           late WritePull sends B's line under A's UQID,             An old generation is rejected, and its
           and A's GO retires B's slot.                              WritePull is answered with a bogus line.
R4         Read R on slot 5 gets its GO before its data.   major     New input e_rdone. A read slot retires only     workload, and the CQID
           Slot 5 retires on the GO and is given to a new            after its GO and its data.                      reuse check of every run
           request while R's data is in flight, so two
           requests carry one CQID.
R5         A two-entry output stage carries two lines in   major     Three entries per channel, reserved at the      backpressure
           three cycles (43 GB/s), and without                       choice and freed by the handshake.
           reservation a two-cycle ready drop loses a
           line.
R6         A host that sends WritePull and GO apart uses   major     Combined GO_WritePull response. The             split_rsp
           two e_rsp beats per write, so writes alone                specification states that full write rate
           reach 0.5 line per cycle.                                 needs it and gives the split-response rate.
R7         128 slots hold full write rate only up to       major     None within 64 to 128 slots, since a slot must  writes_bound, writes_127
           about 109 ns of host round trip. At 120 ns                live from ingress to its last event. The bound
           writes alone reach 0.92 line per ns.                      and the rate at 127 ns are derived in the
                                                                     Specification, section 7, and the shortfall at
                                                                     127 ns stays listed as a miss.
R8         Epoch 2 holds writes A and B. WritePull(A)      major     Each slot's state filters its events. A         errors
           twice, GO(A) and GO(B) take its count to zero,            repeated GO or pull, or an event of the wrong
           the waiting flag leaves before B's data, and              class, sets an error bit and changes nothing,
           B's data event then wraps the count so a later            and a rejected WritePull gets a bogus line.
           flag never leaves.
R9         cclk_rst_n overlaps an lclk reset that stops    major     cclk_rst_n is synchronised on lclk, the         resets, four-state reset
           the divider, so no cclk edge comes while it is            divider runs through datapath resets, and the   simulation (Icarus)
           low and the registers stay unknown at                     cclk domain leaves reset only after two cclk
           power-on.                                                 edges with the divider running.
R10        A write without data spends a request credit    major     One w_req_credit is returned for every request  errors
           and is dropped. Credits came back only when a             dropped with error bit 0 or 2. A request
           slot retired, so 128 such errors stop the                 dropped for want of a free slot spent no
           .cache channel.                                           credit, so none is returned.
R11        A clock slew target at the typical corner       major     The tree is built to 60 ps at every clock-tree  clock script on the
           checks nothing at the slow corner. A BUFx4                pin at the slow corner, and each SRAM clock     routed database, SS and
           into 23 fF gives 57 ps at TT and 91 ps at SS,             pin has its own strong buffer.                  FF, both modes
           and each SRAM clock pin is 25 fF.
R12        The 44.4 um central band has about 1,150        major     The buses of each macro row run on M6 over      global route, no
           usable horizontal tracks for about 1,260 long             their own row and drop on M5 into the pin       overflow and band use of
           wires plus the local nets.                                channels, with no routing blockage above M4     M4 and M6 below 80%
                                                                     over the macros.
S1         Not every request gets both GO and data.        critical  Each slot records the events that its opcode    workload
           RdCurr gets data only and CLFlush GO only, so             class needs and retires on exactly those.
           such slots never retire and the slots leak                GO_WritePull_Drop gives the GO and data events
           away.                                                     without a line.
S2         The fabric never learns which CQID each         major     West outputs w_cqid_valid, w_cqid and           workload
           request was given, so it cannot pair the                  w_cqid_drop give one beat per request in
           host's traffic with its own requests.                     request order, dropped requests flagged.
S3         With one e_io ready for every .io class, a TLP  critical  Per-class credits from the link layer. A TLP    ordering (directed),
           whose class buffer at the link layer is full              enters the output stage only with a credit of   backpressure (random)
           holds the channel, and the TLPs of other                  its class, so every TLP there is certain to be
           classes that would drain that buffer wait                 taken.
           behind it.
S4         All three resets asserted together cleared the  critical  The generation advances at the end of every     resets
           generation, so new requests reused CQIDs that             datapath reset, all three together included.
           the host still held.                                      Only the new input por_n clears it, and por_n
                                                                     may be asserted only when the host's
                                                                     outstanding requests are cleared too.
S5         An e_rdone that arrives late after a reset      major     e_rdone passes the same filter as the           resets
           retires or corrupts a new read slot.                      responses (old generation, idle or unissued
                                                                     slot, wrong class, repeat), and a rejected
                                                                     beat sets bit 11 and changes nothing.
F1         The fabric got a flag credit back when the      major     The credit is returned after the flag's e_io    epochs
           flag's entry was chosen, before the flag left             handshake, through a Gray count of flags sent.
           east. The epochs run saw 12 flag credits at
           the fabric with 4 flags outstanding and a
           limit of 15.
F2         The AXI slave answered an unaligned address     minor     Address bits [1:0] are ignored, so an           registers
           with SLVERR.                                              unaligned address reaches the register of its
                                                                     word.
F3         The south outputs were gated by an lclk flop    major     The outputs are cclk flops, cleared from that   timing at placement (Run
           and missed their 900 ps budget by 203 ps at               lclk flop.                                      001), sign-off timing of
           placement.                                                                                                the port budgets
F4         With por_n released last, EPOCH_LIMIT was       major     The reset value of EPOCH_LIMIT is taken while   resets, and a testbench
           sampled before the register block had left                the register block is in reset.                 run with por_n released
           reset, and the fabric got 0 flag credits.                                                                 last
F5         Each rule of the Specification, section 6.3     none      No fix, since the specification already fixes   ordering, epochs,
           was changed in turn in a model. The models                each rule. Every case is covered by the         errors, resets,
           caught every change but three, which did not              testbench run given in the Specification,       workload, writes_bound,
           fail at the sizes of the models.                          section 6.3.                                    backpressure
F6         The payload outputs were unknown while their    minor     Allowed, and stated in the Interface            four-state reset
           valid was low after power-on.                             Specification, section 1. The four-state check  simulation (Icarus)
                                                                     exempts a payload while its valid is low.
Not taken  A 350 ps fclk insertion was said to break the   none      No fix. The port budgets count from the mean    sign-off timing of the
           410 ps west output budget, with the credit                clock arrival at the port registers, so the     port budgets on the
           flop at 340 ps latency and -34 ps of slack.               insertion delay cancels apart from its 5% OCV   routed database
                                                                     share, and the recomputed slack at SS is about
                                                                     +300 ps.
C1         Routed clock trees of run 009 missed: lclk      major     Each branch (gate, leaf, register-file group)   run 010 at global route,
           skew 132.4 ps and insertion 373.8 ps, fclk                moves to the tap of its domain that suits its   runs 014 and 018 routed,
           skew 120.2 ps, cclk insertion 435.4 ps, 142.5             target after the tree and again in three        clock script
           ps of slew at the s_cclk port, where the                  rounds on global wires. Leaves stand at their
           estimate after the tree gave 80.6, 45.7 and               registers, so the long wire is a trunk net on
           45.6 ps of skew.                                          M4 to M7, and the s_cclk port buffer stands at
                                                                     its pin. Clock gates are cloned at their
                                                                     register clusters and the cclk tree is
                                                                     shallower (runs 015 to 018).
C2         Setup -25.6 ps at SS in func from               major     The clock balance of C1 first. The ECO stage    run 012 on run 009, run
           u_regs.io_en_reg (cclk) to a register-file                then swaps Vt flavours on the routed wires,     014
           read address (lclk).                                      which needs no new routing. No RTL change.
C3         Scan chains stitched by location before the     major     Each chain is ordered after the tree by leaf    run 011 at the tree
           tree: 5,478 hold buffers, 4.74% of cell area,             clock driver, with a lockup latch where the     stage, shift simulation
           on shift paths.                                           hold skew exceeds 15 ps (270 latches), and its  of every chain
                                                                     links are repaired in shift with the clock
                                                                     gates' SE held low.
C4         4,205 hold buffers of cause other, 3.64% of     minor     The report names every cause: inputs and        hold report on run 009,
           cell area, with no named cause.                           outputs by edge, gated subtrees, one subtree.   run 014
                                                                     West inputs (2,952) come from the
                                                                     specification's 0 ps minimum input delay. The
                                                                     shift repair no longer repairs the forwarded
                                                                     clock's outputs, which gave 296 buffers.
C5         Hold -2.8 ps at FF in shift at                  major     The scan order of C3, and the ECO's hold swaps  run 012 on run 009, run
           u_regs.aw_word[6]_reg/SI, and -12.0 ps in the             in shift.                                       014
           flow's routed report.
C6         71 markers of M7.W.2: the grid's M7 straps      major     Straps of 0.544 um at a 2.7 um pitch. The DRC   run 013, run 014
           were 1.088 um wide, against 0.64 um at most.              deck found no judged marker on the placed
                                                                     grid, and the IR estimate fell from 4.14% to
                                                                     3.49% on VDD.
C7         34 signal pins over the 320 ps Liberty slew at  major     scan_en and the reset registers get buffer      run 011 at global route,
           SS, worst on a scan-enable repeater.                      trees from their loads, with at most 24 loads   run 014
                                                                     in 40 um a leaf. At global route no pin is
                                                                     over 320 ps.
C8         The ECO stage stood outside the chain to GDS,   major     The ECO swaps Vt flavours only, whose layouts   run 012, run 014
           since its detailed route stopped with                     differ in their implant layers alone, so no
           DRT-1231.                                                 wire changes. Hold is repaired before detailed
                                                                     routing with a 10 ps margin. The read-back
                                                                     router markers lie on the router's tile grid.
C9         Coverage was not in CI after RTL freeze.        minor     CI runs coverage with the bench and mutants.    CI
C10        The locked SRAM power adds 3 mW to each         none      No fix. The figure bounds the 3 mW from above,  sign-off IR
           register file's Liberty power, so IR is judged            as the Specification, section 10 states.
           at about 8.8 mW a macro.
C11        The routed picture showed M4 over the whole     minor     The picture outlines the register files,        README pictures
           die and hid the floorplan.                                shades the cells by unit and draws the clock
                                                                     trunks, and a clock-tree picture draws each
                                                                     tree.
C12        Five twin leaf buffers were named with a bus    major     Twin and clone names keep no bracket or         run 017 at global
           bit inside, and their nets lost parasitics in             escape. The clock check reads the               route, run 018
           the SPEF round trip, so sign-off judged                   global-route SPEF with every net annotated.
           neither power nor IR (run 014).
C13        Hold -3.4 ps at FF at ``s_bvalid``, which no    major     The south outputs get a hold repair of their    run 017 at global
           session repaired (run 014).                               own with the fast corner alone, in func and     route, run 018
                                                                     shift, at a 20 ps margin.
C14        cclk skew 105 ps at global route: six           major     Before the tree every cclk register stands      run 017 at global
           ``u_regs.aw_word`` registers beside their                 within 50 um of the cclk registers' median,     route, run 018
           pins at x = 27 um, clocked through six                    and the s_cclk port buffer stands at its pin,
           repeaters, and 85.8 ps of slew at the s_cclk              so its branch driver is placed beside it.
           port buffer.
C15        Three clock gate clones at 93 to 97 ps of       major     A tree net takes one moved unit a round, and a  run 017 at global
           clock slew after four moved onto one delay                move over 60 ps on its new net goes back. The   route, run 018
           buffer's net; lclk skew 84.7 ps at global                 ECO steps early or late gates and leaf
           route.                                                    buffers one Vt flavour towards the mean.
C16        The ECO's clock step reads setup at its         minor     No change in release 1.0: the ECO's setup       run 018 routed design,
           registers' outputs, not at a clock gate's own             step recovers the loss (-31.0 to +5.0 ps in     clock step path script
           enable check. ICGx3 from LVT to RVT raised the            run 018). The step's test of a swap should      of the run records
           library setup time at ENA from 60.6 to 93.2               also read the slack at the gate's ENA pin.
           ps; 25 gate enables fell below zero, worst
           -31.0 ps, on run 018's routed design.
E1         A datapath reset clears the fclk error word of  major     The seven fclk error bits are taken into one    err_first run of the
           the handshake while cclk reads it. ERR_STATUS             cclk flop a bit (``fclk_taken``), which         testbench, ECO
           took it one flop a bit, but the pointer                   ERR_STATUS and the pointer read, and which is   equivalence and crossing
           combines several bits, so it could name a bit             the only destination of the crossing. fclk      check
           that ERR_STATUS never set, or an index of 12              errors reach ERR_STATUS one cclk cycle later,
           to 15 that no write can drop.                             within the bound of 16.
E2         lclk errors during a long cclk reset are taken  minor     The Interface Specification, section 8.5,       documentation
           together in the first cycle after it, so                  states that the order of errors during a cclk
           ERR_FIRST records the lowest, even 50 cclk                reset is not kept.
           cycles apart.
E3         After the pointer is dropped, a bit still set   minor     Section 8.5 defines the first bit since the     err_first run of the
           is not recorded, so a later bit is named                  pointer was last empty, and states the drop     testbench
           first, and the held rule contradicted the                 cycle as an exception.
           drop-cycle rule.
E4         The plan named no single leaf net or chain      minor     Each new flop takes the leaf nets of its        ECO shift simulation and
           link for the new flops, and the shift                     nearest ``err_status`` flop, the chain link is  routed floorplan check
           simulation and floorplan check would read the             named, and the ECO writes its own chain list.
           release 1.0 chain list.                                   Section 12 of the Specification gives the
                                                                     chain lengths of release 1.1.
=========  ==============================================  ========  ==============================================  ========================
