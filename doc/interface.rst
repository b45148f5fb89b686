.. ===========================================================================
.. interface.rst
.. Ports, formats, registers and resets of lifford_ord
.. ===========================================================================

===================================
lifford-ord Interface Specification
===================================

----------
1. Design
----------

``lifford_ord`` is the ordering merger of one x16 CXL port of a type-2
accelerator. The coherent fabric writes CXL.cache D2H requests with their write
data, and CXL.io TLPs, on the west edge under credits in the fclk domain. The
block queues them, applies the fence and PCIe ordering rules and hands them to
the CXL link layer on the east edge over valid/ready channels in the lclk
domain. The link layer returns H2D responses (GO and WritePull) and read-data
notices on the east edge, and these retire the scoreboard slots. An AXI4-Lite
register port on the south edge runs on cclk, which is lclk divided by two
inside the block and forwarded as ``s_cclk``. The scan ports are on the north
edge.

This document specifies what is seen at the ports and registers. The sizes
that verification needs are given in the table below.

==================  =====  ================================================
Parameter           Value  Meaning
==================  =====  ================================================
SLOTS               128    scoreboard slots, request credits (64 or 128)
GEN_BITS            5      generation bits in a CQID (12 minus log2 SLOTS)
EPOCHS              16     fence epochs
P entries           32     posted TLPs held, P credits
NP entries          16     non-posted TLPs held, NP credits
Cpl entries         16     completions held, Cpl credits
SCAN_CHAINS         32     width of ``scan_in`` and ``scan_out``
==================  =====  ================================================

A cycle of a clock runs from one rising edge to the next. A beat is taken at
the rising edge at which its valid is high, together with its ready where the
channel has one. Every valid/ready channel follows the AXI handshake rules, so
a valid that is high stays high with its payload unchanged until the handshake.
No output depends combinationally on an input.

A payload output is defined only while its valid is high, and may be unknown
after power-on until the first transfer. The payloads are ``e_req``,
``e_data``, ``e_data_uqid``, ``e_data_bogus``, ``e_io_hdr`` and
``e_io_data``. ``w_cqid`` and ``w_cqid_drop`` are defined only with
``w_cqid_valid``, ``s_rdata`` and ``s_rresp`` only with ``s_rvalid``, and
``s_bresp`` only with ``s_bvalid``. The control outputs (valids, readies,
credits, ``w_up``, ``e_up``, ``s_irq``, ``s_cclk`` and ``scan_out``) are
defined from the times that section 9 gives.

---------
2. Ports
---------

Every input is driven by a ``BUFx4_ASAP7_75t_L`` and every output carries
5 fF. The budget column gives the input delay of an input and the output delay
of an output, in ps against the clock named. The reset inputs are active low
and asynchronous at the pin.

2.1 West edge
~~~~~~~~~~~~~

The west ports face the abutting coherent fabric. They are listed in the table
below.

================  ===  =====  =====  ======  ==========================================
Port              Dir  Width  Clock  Budget  Function
================  ===  =====  =====  ======  ==========================================
fclk              in   1                     fabric clock, 1.1 GHz
fclk_rst_n        in   1      async          fclk reset
w_req_valid       in   1      fclk   410     request beat
w_req             in   64     fclk   410     D2H request (section 3.1)
w_data_valid      in   1      fclk   410     write data line, in the cycle of its request
w_data            in   512    fclk   410     write data
w_io_valid        in   1      fclk   410     TLP beat
w_io_hdr          in   128    fclk   410     TLP header, DW0 in bits [31:0]
w_io_data         in   512    fclk   410     TLP payload, one line at most
w_io_flag         in   1      fclk   410     the TLP is a flag
w_req_credit      out  1      fclk   410     one request credit returned
w_io_credit_p     out  1      fclk   410     one P credit returned
w_io_credit_np    out  1      fclk   410     one NP credit returned
w_io_credit_cpl   out  1      fclk   410     one Cpl credit returned
w_flag_credit     out  1      fclk   410     one flag credit returned
w_cqid_valid      out  1      fclk   410     CQID beat (section 4.4)
w_cqid            out  12     fclk   410     CQID given to the request
w_cqid_drop       out  1      fclk   410     the request was dropped
w_up              out  1      fclk   410     datapath out of reset
================  ===  =====  =====  ======  ==========================================

2.2 East edge
~~~~~~~~~~~~~

The east ports face the CXL link layer. They are listed in the table below.

================  ===  =====  =====  ======  ==========================================
Port              Dir  Width  Clock  Budget  Function
================  ===  =====  =====  ======  ==========================================
lclk              in   1                     link clock, 1.0 GHz
lclk_rst_n        in   1      async          lclk reset
por_n             in   1      async          power-on reset
e_req_valid       out  1      lclk   450     request channel
e_req_ready       in   1      lclk   400
e_req             out  64     lclk   450     D2H request with CQID (section 3.1)
e_data_valid      out  1      lclk   450     write data channel
e_data_ready      in   1      lclk   400
e_data            out  512    lclk   450     line, all zeros when bogus
e_data_uqid       out  12     lclk   450     UQID of the WritePull answered
e_data_bogus      out  1      lclk   450     answer to a rejected WritePull
e_io_valid        out  1      lclk   450     TLP channel
e_io_ready        in   1      lclk   400
e_io_hdr          out  128    lclk   450     TLP header as received
e_io_data         out  512    lclk   450     TLP payload as received
e_io_credit_p     in   1      lclk   400     one P credit granted
e_io_credit_np    in   1      lclk   400     one NP credit granted
e_io_credit_cpl   in   1      lclk   400     one Cpl credit granted
e_rsp_valid       in   1      lclk   400     H2D response channel
e_rsp_ready       out  1      lclk   450
e_rsp             in   32     lclk   400     H2D response (section 3.3)
e_rdone_valid     in   1      lclk   400     H2D data of a read delivered, no ready
e_rdone_cqid      in   12     lclk   400     CQID of that read
e_up              out  1      lclk   450     datapath out of reset
================  ===  =====  =====  ======  ==========================================

2.3 South edge
~~~~~~~~~~~~~~

The south ports are an AXI4-Lite slave for the control fabric. They are timed
against ``s_cclk`` at its pin and are listed in the table below. AxPROT is not
used and has no port.

================  ===  =====  ======  ======  ==========================================
Port              Dir  Width  Clock   Budget  Function
================  ===  =====  ======  ======  ==========================================
cclk_rst_n        in   1      async           register reset
s_cclk            out  1                      forwarded cclk, 500 MHz
s_awvalid         in   1      s_cclk  900     write address
s_awready         out  1      s_cclk  900
s_awaddr          in   12     s_cclk  900
s_wvalid          in   1      s_cclk  900     write data
s_wready          out  1      s_cclk  900
s_wdata           in   32     s_cclk  900
s_wstrb           in   4      s_cclk  900
s_bvalid          out  1      s_cclk  900     write response
s_bready          in   1      s_cclk  900
s_bresp           out  2      s_cclk  900
s_arvalid         in   1      s_cclk  900     read address
s_arready         out  1      s_cclk  900
s_araddr          in   12     s_cclk  900
s_rvalid          out  1      s_cclk  900     read data
s_rready          in   1      s_cclk  900
s_rdata           out  32     s_cclk  900
s_rresp           out  2      s_cclk  900
s_irq             out  1      s_cclk  900     interrupt, level
================  ===  =====  ======  ======  ==========================================

2.4 North edge
~~~~~~~~~~~~~~

The scan ports are listed in the table below. They are timed in scan shift
only, against the 100 MHz scan clock that drives the chain. In functional
operation ``test_mode`` and ``scan_en`` are held low, ``scan_in`` is ignored
and ``scan_out`` carries no function.

In scan shift, ``test_mode`` and ``scan_en`` are 1, the scan clock drives the
``lclk`` and ``fclk`` pins, and cclk follows lclk. The reset inputs are held
high. Each chain holds flops of one clock domain only.

================  ===  =====  ======  ======  =========================================
Port              Dir  Width  Clock   Budget  Function
================  ===  =====  ======  ======  =========================================
test_mode         in   1      static          1 in test, cclk follows lclk
scan_en           in   1      static          1 in shift, enables every clock gate
scan_in           in   32     scan    2000    chain inputs
scan_out          out  32     scan    2000    chain outputs
================  ===  =====  ======  ======  =========================================

-----------
3. Formats
-----------

3.1 D2H requests
~~~~~~~~~~~~~~~~

A request on ``w_req`` has the fields in the table below.

=======  =========  ====================================================
Bits     Field      Use
=======  =========  ====================================================
[4:0]    opcode     section 3.2
[5]      ordered    honoured on classes RC and RD, ignored on W and GN
[51:6]   address    line address
[52]     nt         non-temporal, passed through
[63:53]             ignored
=======  =========  ====================================================

The request leaves on ``e_req`` in the format of the table below. The CQID is
``{generation, slot}``, with the generation in the upper GEN_BITS bits and the
slot in the lower log2 SLOTS bits. The same 12-bit CQID is reported on
``w_cqid`` and is carried back on ``e_rsp`` and ``e_rdone_cqid``.

=======  =========  ====================================================
Bits     Field      Use
=======  =========  ====================================================
[4:0]    opcode     as received
[5]      nt         as received
[51:6]   address    as received
[63:52]  CQID       generation and slot
=======  =========  ====================================================

3.2 Opcode classes
~~~~~~~~~~~~~~~~~~

Each request opcode belongs to a class, and the class fixes the events that its
slot must receive before it retires. The opcodes are the CXL 2.0 D2H request
encodings and are given in the table below. A GO event comes from a GO,
GO_WritePull or GO_WritePull_Drop response. The data event of a read is its
``e_rdone`` beat. The data event of a write is the handover of its line on
``e_data``, or a GO_WritePull_Drop response.

======  ================  =====  ==========================
Opcode  Name              Class  Events that retire the slot
======  ================  =====  ==========================
00001   RdCurr            RC     data
00010   RdOwn             RD     GO and data
00011   RdShared          RD     GO and data
00100   RdAny             RD     GO and data
00101   RdOwnNoData       GN     GO
00110   ItoMWr            W      GO and data
00111   WrCur             W      GO and data
01000   CLFlush           GN     GO
01001   CleanEvict        W      GO and data
01010   DirtyEvict        W      GO and data
01011   CleanEvictNoData  GN     GO
01100   WOWrInv           W      GO and data
01101   WOWrInvF          W      GO and data
01110   WrInv             W      GO and data
10000   CacheFlushed      GN     GO
other   reserved                 dropped at ingress
======  ================  =====  ==========================

Only class W takes part in the fence epochs, and only class W carries a line.

3.3 H2D responses
~~~~~~~~~~~~~~~~~

A response on ``e_rsp`` has the fields in the table below.

=======  ======  ====================================================
Bits     Field   Use
=======  ======  ====================================================
[3:0]    opcode  see below
[15:4]   UQID    returned on ``e_data_uqid`` with the line
[27:16]  CQID    generation and slot of the request
[31:28]          ignored
=======  ======  ====================================================

The response opcodes are given in the table below. A WritePull, GO_WritePull
and GO_WritePull_Drop each count as the pull of the slot. GO_WritePull_Drop is
legal on a slot of every class W opcode that has had neither its GO nor its
pull.

======  =================  ================================================
Opcode  Name               Effect on a legal slot
======  =================  ================================================
0001    WritePull          the line is sent on ``e_data``, then the data event
0100    GO                 GO event
0101    GO_WritePull       GO event, and the line is sent as for WritePull
1000    GO_WritePull_Drop  GO event and data event, no line is sent
other   reserved           rejected (section 5.4)
======  =================  ================================================

An ``e_rdone`` beat carries the CQID of a read whose H2D data has been
delivered. It is the data event of an RC or RD slot.

3.4 TLP classes
~~~~~~~~~~~~~~~

The class of a TLP is read from DW0 of its header, with Fmt in
``w_io_hdr[31:29]`` and Type in ``w_io_hdr[28:24]``, as the table below gives.
The ordering attributes RO and IDO are ignored and every TLP is strictly
ordered.

=====  ================================================  ================
Class  Condition                                         Examples
=====  ================================================  ================
Cpl    Type is 0101x                                     Cpl, CplD, CplLk
P      Type is 10xxx, or Type is 00000 with Fmt[1] set   MWr, Msg, MsgD
NP     any other                                         MRd, IORd, CfgWr
=====  ================================================  ================

The header and payload are forwarded unchanged, so ``e_io_hdr`` equals
``w_io_hdr`` and ``e_io_data`` equals ``w_io_data``. A TLP carries a line when
Fmt[1] (``w_io_hdr[30]``) is set.

----------------------
4. West Edge Operation
----------------------

4.1 Requests and write data
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A request is taken at an fclk edge at which ``w_req_valid`` and ``w_up`` are
high. A class W request must bring its line, with ``w_data_valid`` high in the
same cycle. Every request that passes the ingress checks gets a free slot and
keeps it until the events of its class have arrived. After a reset the
allocator gives the lowest free slot first (0, 1, 2 and so on), but the order
is not part of the interface. A retired slot reaches the allocator through a
clock crossing, so the slot numbers cannot be predicted, and the testbench
checks CQIDs only by the rules of sections 4.4 and 6.

The ingress checks are applied in the order of the table below. The first
check that fails drops the request and sets its error bit.

=================================  ===  ==========  ================================================
Case                               Bit  Credit      Outcome
=================================  ===  ==========  ================================================
reserved opcode                    2    returned    request dropped, with its data if any
class W without ``w_data_valid``   0    returned    request dropped
no free slot                       3    none        request dropped, with its data if any
data without a class W request     1    none        data dropped, a non-W request of the cycle
                                                    goes on as usual
=================================  ===  ==========  ================================================

A reserved opcode that comes with data sets bits 2 and 1. A class W request
that finds no free slot sets bit 3 only, and a request of another class that
comes with data and finds no free slot sets bits 3 and 1. A dropped request
still gets its CQID beat (section 4.4). Whether a request finds a free slot in
a cycle in which a slot is freed is not specified.

4.2 TLPs and flags
~~~~~~~~~~~~~~~~~~

A TLP is taken at an fclk edge at which ``w_io_valid`` and ``w_up`` are high.
It enters the partition of its class. A flag is a P TLP with ``w_io_flag``
set. It is forwarded as an ordinary P TLP and orders the .cache writes
(section 6). The checks on TLPs are given in the table below. They are
applied together, and every check that fails sets its bit.

=================================  ===  ==========  ================================================
Case                               Bit  Credit      Outcome
=================================  ===  ==========  ================================================
partition of the class full        4    none        TLP dropped
flag on an NP or Cpl TLP           5    none        forwarded as an ordinary TLP of its class
flag without a flag credit         6    none        TLP dropped
=================================  ===  ==========  ================================================

The block counts the flag credits that the fabric holds. The count is 0 while
``w_up`` is low, rises by one with each ``w_flag_credit`` pulse and falls by
one with each flag taken, and a flag that arrives while it is 0 is dropped.
A flag on an NP or Cpl TLP whose partition is full sets bits 4 and 5, and a
flag that finds the P partition full and no flag credit sets bits 4 and 6.
Whether a TLP that arrives in the cycle in which an entry of its partition is
freed is taken or dropped is not specified. A flag on an NP or Cpl TLP returns
no flag credit, and a flag dropped with bit 6 returns no P credit, so the
fabric's counts stay short by one until the next datapath reset.

4.3 Credits
~~~~~~~~~~~

The fabric may send a beat only against a credit, which it spends when it
sends. A class W request spends one request credit, and its line rides on it.
A TLP spends one credit of its class, and a flag spends one P credit and one
flag credit. Each credit output is a one-cycle pulse that returns one credit.
The outputs are independent and may pulse in the same cycle, each at most once
per cycle. The pools and returns are given in the table below.

===================  ===========  ================================================
Output               Pool         Returned when
===================  ===========  ================================================
``w_req_credit``     SLOTS (128)  the slot retires, or the request is dropped with
                                  bit 0 or 2
``w_io_credit_p``    32           the P entry is chosen for ``e_io``
``w_io_credit_np``   16           the NP entry is chosen for ``e_io``
``w_io_credit_cpl``  16           the Cpl entry is chosen for ``e_io``
``w_flag_credit``    EPOCH_LIMIT  the flag has been handed over on ``e_io``
===================  ===========  ================================================

The fabric drops every credit count to zero while ``w_up`` is low. After
``w_up`` rises, the block returns each whole pool as pulses, mixed with the
returns of retired entries. The flag pool is the EPOCH_LIMIT value taken for
the datapath (section 8.6), and it is loaded in the first fclk cycle in which
``w_up`` is high. The first pool pulses come in the second fclk cycle in which
``w_up`` is high, and the first flag credit in the third. The credit of a
request dropped with bit 0 or 2 is added to the count of credits owed first,
so it is returned one fclk cycle later than the credit of a retired slot would
be.

4.4 CQID return channel
~~~~~~~~~~~~~~~~~~~~~~~

``w_cqid_valid`` is high for one cycle for every request taken, in the order
in which the requests were taken. A request presented in fclk cycle n gets
its beat in cycle n + 2. ``w_cqid`` is the CQID that the request carries on
``e_req``. For a dropped request ``w_cqid_drop`` is 1 and ``w_cqid`` is 0. A data line without a request gets no beat. No CQID is given
to a second request while a request with that CQID is outstanding, that is,
until the slot has retired.

----------------------
5. East Edge Operation
----------------------

5.1 Output channels
~~~~~~~~~~~~~~~~~~~

``e_req`` carries the requests, ``e_data`` the lines that answer WritePull
responses, and ``e_io`` the TLPs. Each channel holds its valid until the
handshake. ``cache_en`` (CTRL bit 0) low stops the choice of new requests for
``e_req``, while lines still answer WritePulls on ``e_data`` and responses are
still taken. ``io_en`` (CTRL bit 1) low stops the choice of new TLPs. Neither
enable affects the west edge.

5.2 CXL.io credits
~~~~~~~~~~~~~~~~~~

The link layer grants ``e_io`` credits by class, one per pulse on
``e_io_credit_p``, ``e_io_credit_np`` and ``e_io_credit_cpl``. An input high
in n lclk cycles grants n credits. The block holds no credits at the end of a
datapath reset and counts the pulses taken while ``e_up`` is high. The pulses
are registered at the port before they are counted, and pulses while ``e_up``
is low are ignored. The count of each class is 8 bits wide, so the link
layer must not hold out more than 255 credits of one class. A TLP is chosen
for ``e_io`` only against a credit of its class, which is spent at the choice,
so every TLP presented on ``e_io`` has room at the link layer.

After ``e_up`` rises the link layer grants one credit for each free entry of
its receive buffer, not its whole pool, because TLPs accepted before the reset
may still occupy the buffer. A TLP accepted before the reset returns its
credit when the link layer consumes it.

5.3 Responses and slot retirement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A response is taken at the handshake of ``e_rsp_valid`` and ``e_rsp_ready``.
``e_rsp_ready`` is registered, and it is high while the datapath is up and the
WritePull queue holds at most 28 of its 32 entries. An ``e_rdone`` beat is
taken in every lclk cycle in which ``e_rdone_valid`` and ``e_up`` are high, one
per cycle. Responses and ``e_rdone`` beats are both registered at the pin and
applied to their slots later, as section 5.5 gives.

A legal WritePull or GO_WritePull makes the block read the slot's line, the
one that came with the request on ``w_data``, and hand it over on ``e_data``
with ``e_data_uqid`` set to the response's UQID and ``e_data_bogus`` low. The handover is the write's data event. A slot retires
once it has every event of its class (section 3.2), and its request credit is
then returned on ``w_req_credit``. Completed slots retire one per lclk cycle,
lowest slot number first.

5.4 Response filter
~~~~~~~~~~~~~~~~~~~

Every response and every ``e_rdone`` beat is checked against the state of its
slot. The checks on ``e_rsp`` are applied in the order of the table below. The
first failing check sets its error bit, and the rejected response changes no
slot and no counter.

========  ===========================================================  ===
Check     ``e_rsp`` rejected when                                      Bit
========  ===========================================================  ===
opcode    the opcode is reserved                                       7
stale     the generation is not the current one, the slot is idle,     8
          or its request has not been issued
class     a GO to class RC, or a pull to class RC, RD or GN            10
repeat    a GO to a slot that has had its GO, or a pull to a slot      9
          that has been pulled
========  ===========================================================  ===

A slot counts as idle from the edge at which it retires, even before its
number has returned to the allocator. A repeated response sets bit 9 until its
slot retires and bit 8 from then on, and a repeated WritePull is answered with
a bogus line either way.

A combined response is legal only when both of its halves are legal, and
otherwise the whole response is rejected with the error bit of its first
failing check. For example, a GO_WritePull to a slot that has had its GO sets
bit 9, and the pull is not recorded either. A host that has sent such a
response must send the legal half again or reset the datapath. Until it does,
the slot does not retire, and a flag of the slot's epoch waits.

An ``e_rdone`` beat is rejected, with bit 11, when its generation is old, its
slot is idle or not yet issued, its slot is of class W or GN, or its slot has
had its data event.

A rejected WritePull or GO_WritePull is answered with a bogus line, with
``e_data`` all zeros, ``e_data_bogus`` high and ``e_data_uqid`` set to the
response's UQID, in its place in the response order. A bogus line gives no
data event. A rejected GO, GO_WritePull_Drop, reserved opcode or ``e_rdone``
is not answered.

A request is issued one lclk edge after it is loaded into the ``e_req`` output
stage, which is no later than its handshake and can be a few cycles before
it. A response taken before the request's ``e_req`` handshake may be treated
as stale or as legal. A response for a CQID whose slot has retired and been
given to a new request in the same generation is taken as a response to the
new request, so the host must send each response once.

5.5 Event timing
~~~~~~~~~~~~~~~~

The events of the east edge reach the scoreboard at the lclk edges given in
the table below.

========================================  =========================================================
Event                                     Applied
========================================  =========================================================
request issue (slot busy, class W count   one edge after the request is loaded into the ``e_req``
plus two, issued count)                   output stage
line handed over on ``e_data``            to its slot and epoch count one edge after the handshake
GO taken on ``e_rsp``                     to its slot two edges after the handshake, to its epoch
                                          count three edges after
``e_rdone`` beat                          to its slot two edges after the edge that takes it
========================================  =========================================================

At one edge an epoch count can therefore move by -3 to +2. An issue adds two,
a GO and a line each subtract one, and a GO_WritePull_Drop subtracts two by
itself.

-----------
6. Ordering
-----------

6.1 Orders at the east edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Within one fclk cycle, a TLP on ``w_io`` counts as taken before a request on
``w_req``. The block guarantees the orders below, and every other order
between the three east channels is free.

1. Requests leave ``e_req`` in the order in which they were taken. The block
   never compares addresses, so two requests to one line keep this order.
2. Lines leave ``e_data`` in the order of the responses that pulled them, bogus
   lines included.
3. P TLPs leave in order, NP TLPs leave in order and Cpl TLPs leave in order.
4. An NP or Cpl TLP leaves after every P TLP taken before it. A P TLP may pass
   NP and Cpl TLPs, and NP and Cpl TLPs are unordered to each other.
5. A flag leaves only after every class W request taken before it has had its
   GO event and its data event. Reads and class GN requests are not ordered
   against flags.
6. An ordered read (class RC or RD with the ordered bit set) is handed over on
   ``e_req`` only after every P TLP taken before it has been handed over on
   ``e_io``. The requests behind it wait with it.

6.2 Meeting points
~~~~~~~~~~~~~~~~~~

The outcome wherever two events can meet on one slot, epoch, counter or queue
entry is given in the table below.

=========================================================  ===================================================
Case                                                       Outcome
=========================================================  ===================================================
TLP and request in one fclk cycle                          the TLP is earlier, and an ordered read waits for it
Flag and class W request in one fclk cycle                 the request is later, so the flag does not wait for
                                                           it and the next flag does
Issue, GO and data event on one epoch in one lclk cycle    all three apply, and the epoch's count is unchanged
GO and data events of two writes of one epoch, one cycle   both apply
GO and data event of one slot in one lclk cycle            both apply, and the slot retires if complete
GO and ``e_rdone`` of one read slot in one lclk cycle      both apply, and the slot retires if complete
``e_rsp`` and ``e_rdone`` to one slot, one illegal         each is checked on its own
Two responses to one slot in consecutive cycles            the second sees the first, so a repeat is rejected
``e_io`` credit pulses of several classes in one cycle     each is counted
Credit pulse and spend of one class in one cycle           both apply, and a credit is spent no earlier than
                                                           the second cycle after its pulse
Several west credit outputs in one cycle                   each returns one credit
Queue write and read on one entry                          cannot happen, since an entry is read only after its
                                                           write has crossed and a line is read only while
                                                           its slot is issued and not retired
=========================================================  ===================================================

-----------------------------
7. Latency and Throughput
-----------------------------

7.1 Latency
~~~~~~~~~~~

A request or TLP taken on the west edge is handed over on the east edge within
3 fclk plus 8 lclk cycles, 10.727 ns. The time runs from the fclk edge at which
the fabric launches the beat, one cycle before the edge that samples it, to the
lclk edge that completes the east handshake. The bound holds without
contention, which means the following:

- the east channel's ready is high and its output stage is empty,
- no earlier entry of the same queue is waiting,
- the ordering conditions of section 6.1 already hold (for a flag, every
  earlier request has been handed over and every earlier class W request has
  had both events),
- the channel's enable is set and, for a TLP, its class has an ``e_io`` credit.

The epoch counts take a GO or data event in every lclk cycle, back to back on
one epoch, so responses never wait for the ordering logic. The pipeline budget
behind the bound is given in the lifford-ord Specification, section 4.7.

7.2 Throughput
~~~~~~~~~~~~~~

The block hands over one 64-byte line per lclk cycle across ``e_data`` and
``e_io``, which is 64 GB/s. A line is a non-bogus ``e_data`` beat or an
``e_io`` TLP with Fmt[1] set. The rate holds while the link layer takes one
line per cycle across the two channels, grants ``e_io`` credits as fast as it
takes TLPs, and answers every write with a combined GO_WritePull (or
GO_WritePull_Drop). The rate also assumes that the TLPs carry lines. A
header-only TLP uses the ``e_io`` channel for a cycle, so a cycle in which it
stands at the ``e_io`` head while ``e_data`` has no line to send carries no
line.

Writes alone hold the full rate only up to the host round trip that the
slots can cover. The round trip runs from the ``e_req`` handshake of a write
to the ``e_rsp`` handshake of its GO_WritePull. A host that sends WritePull
and GO as two responses uses two ``e_rsp`` beats per write, which halves the
rate of writes alone. The bound on the round trip, the rate of writes alone
above it, and the share of .io lines that mixed traffic needs for the full
rate are derived in the lifford-ord Specification, section 7, together with
the figures measured in the testbench.

-------------
8. Registers
-------------

8.1 Access
~~~~~~~~~~

The registers are reached through the AXI4-Lite slave on ``s_cclk``, with a
12-bit byte address and 32-bit data. The slave holds one write and one read
at a time, and a read and a write proceed independently. While idle and out
of reset it holds ``s_awready``, ``s_wready`` and ``s_arready`` high. AW and W
may arrive in either order or in one cycle. No new AW or W is taken until the
B handshake of the write, and no new AR until the R handshake of the read.

A write is performed at the cclk edge at which ``s_bvalid`` rises, at most 2
cclk cycles after both AW and W have been taken. A read returns the register's
value at the edge at which ``s_rvalid`` rises, before any write at that edge,
at most 2 cclk cycles after AR has been taken. A read and a write to one
register therefore return the old value when ``s_rvalid`` rises no later than
``s_bvalid``, and the new value otherwise.

``s_wstrb`` is honoured per byte. Bits not listed in section 8.3 read 0 and
ignore writes. A write to a read-only register is ignored with OKAY. An
unmapped address gives SLVERR (``s_bresp`` or ``s_rresp`` = 10), read data 0
and no effect. A register is selected by address bits [11:2], and bits [1:0]
are ignored, so an unaligned address reaches the register of its word.

8.2 Register map
~~~~~~~~~~~~~~~~

The registers are listed in the table below.

======  ===========  ======  ============  ==================================
Offset  Name         Access  Reset         Contents
======  ===========  ======  ============  ==================================
0x000   ID           RO      0x4C4F0080    identifier and SLOTS
0x004   CTRL         RW      0x00000003    channel enables
0x008   EPOCH_LIMIT  RW      0x0000000F    flag credits
0x00C   STATUS       RO      live          datapath state
0x010   ERR_STATUS   W1C     0x00000000    error bits
0x014   IRQ_ENABLE   RW      0x00000000    interrupt enables
0x018   ERR_FIRST    RO      0x00000000    first error pointer, from release 1.1
0x020   CNT_REQ      RO      0x00000000    requests handed over on ``e_req``
0x024   CNT_DATA     RO      0x00000000    lines handed over on ``e_data``
0x028   CNT_P        RO      0x00000000    P TLPs handed over on ``e_io``
0x02C   CNT_NP       RO      0x00000000    NP TLPs handed over on ``e_io``
0x030   CNT_CPL      RO      0x00000000    Cpl TLPs handed over on ``e_io``
0x034   CNT_FLAG     RO      0x00000000    flags handed over on ``e_io``
0x038   CNT_RSP      RO      0x00000000    responses taken on ``e_rsp``
======  ===========  ======  ============  ==================================

Every other offset is unmapped.

8.3 Fields
~~~~~~~~~~

The fields of the control and status registers are given in the table below.

===========  =======  ============  =====  ===============================================
Register     Bits     Field         Reset  Meaning
===========  =======  ============  =====  ===============================================
ID           [31:16]  code          4C4F   fixed
ID           [15:0]   slots         0080   SLOTS
CTRL         [0]      cache_en      1      requests may be chosen for ``e_req``
CTRL         [1]      io_en         1      TLPs may be chosen for ``e_io``
EPOCH_LIMIT  [3:0]    limit         F      flag credits, 1 to 15, a write of 0 stores 1
STATUS       [0]      up            0      datapath out of reset, as ``e_up``
STATUS       [15:8]   busy          0      slots held, issued or not, 0 to 128
IRQ_ENABLE   [11:0]   enable        0      one enable per ERR_STATUS bit
ERR_FIRST    [3:0]    index         0      ERR_STATUS bit set first, while held is 1
ERR_FIRST    [4]      held          0      a first error is recorded
===========  =======  ============  =====  ===============================================

In STATUS busy, a request counts from at most 3 fclk plus 4 lclk cycles after
the edge that took it until one lclk cycle after its slot retires.

The error bits of ERR_STATUS are given in the table below. Each is set by the
event named and cleared by writing 1 to it.

===  ===================================================================
Bit  Event
===  ===================================================================
0    class W request without its data line
1    data line without a class W request
2    request with a reserved opcode
3    request with no free slot
4    TLP with its partition full
5    flag on an NP or Cpl TLP
6    flag without a flag credit
7    response with a reserved opcode
8    stale response (old generation, idle or unissued slot)
9    repeated GO or pull
10   response to the wrong class
11   ``e_rdone`` rejected by any check
===  ===================================================================

8.4 Counters
~~~~~~~~~~~~

The counters are 32 bits wide, wrap, and count handshakes on the east edge.
CNT_DATA includes bogus lines, CNT_P includes flags, and CNT_RSP includes
rejected responses. Event pulses are registered, so a handshake enters its
counter one lclk edge after it is taken. The counters are cleared by every
datapath reset and read 0 while it lasts. A cclk reset alone leaves them
unchanged. A counter read returns the count at an lclk edge no earlier than
the AR handshake and no later than the edge at which ``s_rvalid`` rises.

8.5 Errors and interrupt
~~~~~~~~~~~~~~~~~~~~~~~~

An error bit is set within 16 cclk cycles of the edge that took the beat in
error. A clearing write in the cycle in which the bit is set again leaves it
set. Apart from such writes, ERR_STATUS is cleared only by a cclk reset or
power-on reset. Events from fclk during a cclk reset may be lost, and events
from lclk are kept. A datapath reset alone loses no error event taken before
it. ``s_irq`` is high while any bit is
set in both ERR_STATUS and IRQ_ENABLE, and follows a change of either within
one cclk cycle.

From release 1.1, ERR_FIRST records which ERR_STATUS bit was set first since
the pointer was last empty. A bit is newly set in a cclk cycle when its event
sets it while it is clear, and also when its event comes in the cycle of a
write that clears it, since the bit then stays set. While held is 0, the first
cycle in which one or more bits are newly set records the lowest-numbered of
them in index and sets held. While held is 1, further events leave ERR_FIRST
unchanged, except in the cycle of a write that drops the pointer.

A write to ERR_STATUS that clears the bit named by index drops the pointer,
and held and index return to 0. A clearing write in the cycle in which that
bit is set again leaves the pointer held. A bit newly set in the cycle of the
write that drops the pointer is recorded as above. Bits that stay set when the
pointer is dropped are not recorded again, so the next pointer names the next
bit to be newly set.

Events are ordered as ERR_STATUS takes them, by cclk cycle. Errors from fclk
pass the handshake of the Specification, section 4.9, and errors from lclk are
gathered per cclk cycle, so events at the ports less than 16 cclk cycles apart
may be recorded in either order. During a cclk reset, errors from fclk may be
lost and errors from lclk are taken together in the first cycle after it, so
their order is not kept. A cclk reset and power-on reset clear ERR_FIRST, as
they clear ERR_STATUS, and a datapath reset alone leaves it unchanged. In
release 1.0 the offset 0x018 is unmapped.

8.6 Writes during traffic
~~~~~~~~~~~~~~~~~~~~~~~~~

A write to CTRL reaches the egress within 4 lclk cycles of the cclk edge at
which it is performed. From then on, a disabled channel chooses no new request
or TLP, and the lines it has already chosen, at most 3, are still handed over.
A channel that is enabled again starts choosing within the same bound.

The datapath samples EPOCH_LIMIT one lclk cycle after the lclk side leaves
each datapath reset and keeps it until the next one. If the register block is
still in reset at that time, as when ``por_n`` is released last, the reset
value is taken. A write performed while a datapath reset input is still
asserted is used, and a write performed after ``w_up`` has risen is used from
the next datapath reset. For a write in between, either value may be used. The
register reads back the stored value at once.

A write to IRQ_ENABLE acts on ``s_irq`` as section 8.5 gives.

----------
9. Resets
----------

9.1 Reset inputs
~~~~~~~~~~~~~~~~

The four reset inputs are synchronised inside the block. A reset of fclk or
lclk alone resets the whole datapath on both clocks, because every queue and
the scoreboard span both clocks. The inputs and what they reset are given in
the table below.

==============  ===============  =============================================  ======================
Input           Synchronised on  Resets                                         Leaves running
==============  ===============  =============================================  ======================
``fclk_rst_n``  fclk             the datapath on both clocks, counters          registers, divider
``lclk_rst_n``  lclk             the datapath on both clocks, counters          registers, divider
``cclk_rst_n``  lclk             registers and AXI slave                        datapath, counters
``por_n``       lclk, fclk       datapath, counters, registers, divider,        nothing
                                 generation
==============  ===============  =============================================  ======================

The datapath holds the ingress, queues, scoreboard, epochs, egress, WritePull
queue, output stages, slot return and every credit count. Asserted inputs that
overlap form one reset, which ends when the last of them is released.

Every datapath reset ends with a new generation. ``por_n`` clears the
generation to 0, and the end of every datapath reset advances it by one (mod
2^GEN_BITS), the power-on reset and resets asserted together included. The
first requests after power-on therefore carry generation 1. A reset asserted
before both up outputs are high again after the previous one may share its
new generation. Responses and ``e_rdone`` beats for requests sent before a
reset are rejected as stale. A response or ``e_rdone`` beat must arrive no
more than 2^GEN_BITS - 1 datapath resets after its request (31 at
SLOTS = 128, 63 at SLOTS = 64), because a later one can carry the current
generation again and be taken for a live request.

9.2 Ports during reset
~~~~~~~~~~~~~~~~~~~~~~

The state of the ports during each reset is given in the table below. The east
valids are ``e_req_valid``, ``e_data_valid`` and ``e_io_valid``. The east
inputs are the readies of those channels, ``e_rsp_valid``, ``e_rdone_valid``
and the ``e_io`` credit inputs. ``e_rsp_valid``, ``e_rdone_valid`` and the
credit inputs are ignored whenever ``e_up`` is low. The AXI handshake outputs
are ``s_awready``, ``s_wready``, ``s_arready``, ``s_bvalid`` and ``s_rvalid``.
The registers keep working through a datapath reset, and the datapath runs
through a cclk reset with the registers at their reset values, with both
channels enabled.

========================================  ======================  ==========
Ports                                     Datapath reset          cclk reset
========================================  ======================  ==========
``w_up``, ``e_up``                        low                     unchanged
west credit outputs, ``w_cqid_valid``     low                     unchanged
west inputs                               ignored, no error set   unchanged
east valids, ``e_rsp_ready``              low                     unchanged
east inputs                               ignored                 unchanged
AXI handshake outputs, ``s_irq``          unchanged               low
``s_cclk``                                toggles                 toggles
========================================  ======================  ==========

While ``por_n`` is asserted the divider is held in reset, so ``s_cclk`` stops
low within 6 lclk cycles of the assertion and runs again within 3 lclk cycles
of the release. The divider runs on until the AXI handshake outputs and
``s_irq`` have been lowered, and they stay low until the slave has left reset.
At power-up these outputs are defined only from the first ``s_cclk`` rising
edge after ``por_n`` is released. STATUS bit 0 reads 0 during a datapath
reset.

When a datapath reset input is asserted, the side of its own clock is in reset
within 3 cycles of that clock and the other side within 4 further cycles of its
clock. Every west and east port is idle within 8 ns of the assertion. Beats and
handshakes in between may complete or not, and whatever the block holds is lost
in the reset. A WritePull taken before a datapath reset is never answered,
with neither its line nor a bogus line, so the host must not wait for it. A
cclk reset alone lowers the AXI handshake outputs at the next cclk edge after
its synchroniser, within 3 cclk cycles of the assertion, and drops any AXI
transfer in progress, so the AXI master is reset with it.

9.3 First access after reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``w_up`` and ``e_up`` each rise within 16 ns after the last datapath reset
input (including ``por_n``) is released, in either order. A west beat
presented in the first fclk cycle in which ``w_up`` is high is taken under the
checks of section 4, so a flag is dropped there, having no credit yet. A
response, ``e_rdone`` beat or ``e_io`` credit pulse in the first lclk cycle in
which ``e_up`` is high is taken, the response when ``e_rsp_ready`` is high.
After a cclk reset the slave raises ``s_awready``, ``s_wready`` and
``s_arready`` within 8 cclk cycles after the last of ``cclk_rst_n`` and
``por_n`` is released, and a transfer offered in the first cycle in which they
are high is taken.

9.4 Minimum lengths
~~~~~~~~~~~~~~~~~~~

Each reset input must be held asserted for at least the time in the table
below, with fclk and lclk running throughout. The lengths cover the
synchronisers that take the reset, with margin, and are derived in the
lifford-ord Specification, section 3.4. Shorter assertions are not allowed.

==============  ==============================  ============
Input           Minimum                         Slower clock
==============  ==============================  ============
``fclk_rst_n``  16 lclk cycles (16 ns)          lclk
``lclk_rst_n``  16 lclk cycles (16 ns)          lclk
``cclk_rst_n``  8 cclk cycles (16 ns)           cclk
``por_n``       16 lclk cycles (16 ns)          lclk
all together    8 cclk cycles (16 ns)           cclk
==============  ==============================  ============

9.5 Power-on sequence
~~~~~~~~~~~~~~~~~~~~~

At power-on the four reset inputs are held low together from power-up, fclk
and lclk are started, and all four stay low for at least the minimum of
section 9.4 with both clocks running. At power-up the west and east control
outputs are defined from 8 ns after both clocks run. The reset inputs may then
be released in any order or in one cycle, and the block leaves reset when the
last is released, with generation 1.

``por_n`` may be asserted only when the host's outstanding requests on this
port have been cleared too, because the generation restarts and could match a
CQID that the host still holds. Every other reset of a running link
uses ``fclk_rst_n``, ``lclk_rst_n`` or ``cclk_rst_n``.
