.. ===========================================================================
.. specification.rst
.. Architecture, floorplan and clocking of lifford_ord
.. ===========================================================================

=========================
lifford-ord Specification
=========================

-------------------
1. Design Overview
-------------------

``lifford_ord`` merges the CXL.cache and CXL.io device-to-host traffic of one
x16 CXL port. The accelerator has two such ports and one merger on each. The
coherent fabric writes requests, write data lines and TLPs on the west edge
under credits in the fclk domain. The block stores them in two-clock SRAM
queues, applies the fence and PCIe ordering rules in the lclk domain, and
hands them to the CXL link layer on the east edge. H2D responses (GO and
WritePull) and read-data notices come back on the east edge and retire the
scoreboard slots, whose numbers return to the allocator in the fclk domain. A
register block on the south edge runs on cclk, which the block derives from
lclk and forwards with the port.

The design is one flat level in ASAP7, with about 51,000 standard cells and 19
SRAM macros. Its datapath is 1,216 bits wide from west to east (a 64-bit
request, a 512-bit write line, a 128-bit TLP header and a 512-bit payload) and
passes through the macros, whose write ports run on fclk and read ports on
lclk. What is seen at the ports and registers is specified in the lifford-ord
Interface Specification.

--------------------
2. Clocks and Modes
--------------------

The clocks are given in the table below.

======  ==============================  ================  ==========  =============================
Clock   Source                          Period            Setup/hold  Domain contents
======  ==============================  ================  ==========  =============================
fclk    input port ``fclk``, west edge  909 ps (1.1 GHz)  30 / 10 ps  ingress, queue write ports,
                                                                      slot allocator
lclk    input port ``lclk``, east edge  1000 ps           30 / 10 ps  queue read ports, scoreboard,
                                                                      egress, event counters
cclk    lclk divided by two             2000 ps           60 / 10 ps  registers, AXI4-Lite slave
s_cclk  cclk on output port ``s_cclk``  2000 ps           60 / 10 ps  reference of the south ports
======  ==============================  ================  ==========  =============================

fclk is asynchronous to lclk and cclk. cclk is synchronous to lclk, and its
rising edges fall on every other rising edge of lclk, so paths between the two
are timed as single-cycle lclk paths. The divider is one toggle register in
``ord_clock_reset`` behind the clock-mux wrapper ``ord_clock_mux``. In test
mode the mux selects lclk, so the cclk registers shift on the scan clock.
``s_cclk`` is driven from the mux output.

The two modes are given in the table below. Both are timed.

=====  ===========  =========  ===================================================
Mode   test_mode    scan_en    Clocks
=====  ===========  =========  ===================================================
func   0            0          fclk 1.1 GHz, lclk 1.0 GHz, cclk 500 MHz
shift  1            1          100 MHz scan clock on the ``lclk`` and ``fclk``
                               pins, cclk equal to lclk
=====  ===========  =========  ===================================================

Every domain has clock gates on real enables, such as the input register
banks, the output-stage entries and the register writes. Each gate is an
``ord_clock_gate`` wrapper that synthesis maps to an ICG cell, with its test
enable on ``scan_en``.

----------
3. Resets
----------

3.1 Reset synchronisers
~~~~~~~~~~~~~~~~~~~~~~~

Every flop has a synchronous reset or none, because no ASAP7 scan flop has an
asynchronous reset. Each reset input is asynchronous at its pin and enters
through an ``ord_reset_sync`` of two flops. ``fclk_rst_n`` is synchronised on
fclk, and ``lclk_rst_n``, ``cclk_rst_n`` and ``por_n`` on lclk. ``por_n`` has
a second synchroniser on fclk, which resets only the fclk side of the error
handshake. The lclk synchroniser of ``por_n`` alone clears the lclk error
bits (section 4.9). The behaviour seen at the ports is given in the
Interface Specification, section 9.

3.2 Datapath reset
~~~~~~~~~~~~~~~~~~

A reset of fclk or lclk alone resets the whole datapath, because every queue
and the scoreboard span both clocks. The two sides are joined by a handshake
in ``ord_reset_handshake``. Each side passes three levels to the other through
a two-stage ``ord_sync``: its request, its state reset, which serves as the
acknowledge, and its ready. A side raises its request when its own reset input
is asserted and holds it until it sees the other side's state reset, so
once raised, the request is certain to reset the other side.

A side is ready while neither its own reset input nor either request is
raised. Its up output (``w_up`` or ``e_up``) is its own ready and the other
side's synchronised ready. When a side stops being ready, it masks its east
handshakes and suppresses its west inputs and credit pulses at once, and its
state reset starts 5 cycles later. The delay lets the other side idle its
ports before any pointer that it reads returns to zero. The state reset ends
at the edge that raises ready.

The generation is a GEN_BITS register in the lclk domain. It is cleared while
``por_n`` is asserted, and advances by one whenever the lclk side becomes
ready again, the power-on reset included. fclk copies the generation and the
sampled flag limit (section 4.9) while its ports are idle and the lclk side is
ready, so both are static while ``w_up`` is high. The timing of the copy is
derived in section 4.10.

3.3 Divider and cclk domain
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The divider is held in reset only by the synchronised ``por_n``, from three
lclk cycles after it is asserted until it is released, and runs through
datapath resets. The delay lets a cclk edge take the reset into the AXI
slave, whose handshake outputs are cclk flops cleared from the lclk register
that the cclk reset is taken from, so they are low before cclk stops. The
cclk domain reset is the synchronised ``cclk_rst_n`` or ``por_n``. Because
lclk runs through every reset, the cclk flops see their synchronous reset on
cclk edges, and the domain leaves reset only after two cclk edges with the
divider running. Without this, a divider stopped by another reset would give
no cclk edge while ``cclk_rst_n`` is low, and the registers would stay
unknown after power-on.

3.4 Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~~~~~

Each minimum length is counted in cycles of the slower clock involved, and a
cycle of the faster clock is counted as a whole cycle of the slower.

A datapath reset input has to be held only until its synchroniser has taken
it. From then on its side holds the request until it sees the other side's
state reset, and each state reset runs to its end without the pin (section
3.2). The read pipelines and output stages clear in the first cycle of the
state reset, because their valid bits have synchronous resets. Each reset
input needed at least 3 cycles of its synchronising clock, measured in the
testbench. The specified minimum of 16 lclk cycles, which is 16 ns or 18 fclk
cycles, covers this with a wide margin.

The cclk reset is derived in the table below, in cclk cycles.

=====================================================  ===========
Step                                                   cclk cycles
=====================================================  ===========
synchroniser on lclk, 3 lclk cycles                    2
two cclk edges with the reset applied                  2
AXI slave outputs cleared                              1
sum                                                    5
margin                                                 3
minimum                                                8
=====================================================  ===========

``por_n`` is synchronised on lclk and then acts as a datapath reset, so it
too needs only its synchroniser. The cclk domain takes the reset at a cclk
edge before the divider stops (section 3.3) and leaves it after two cclk edges
once the divider runs again, which adds nothing to the pin length. All four
inputs together need the longest of these, 16 ns.

The time from the release of the last datapath input until both up outputs
are high was at most 14.45 ns, measured in the testbench, against the 16 ns
that the Interface Specification allows. On assertion, the own side idles its ports after its
synchroniser (3 cycles), and the other side after a further synchroniser and
register (4 cycles), which is under 7 ns, against the 8 ns allowed.

-----------------------
4. Units and Pipeline
-----------------------

4.1 Units
~~~~~~~~~

The units are listed in the table below, hardest first. The flop and cell
counts are estimates, to be replaced by the first synthesis count.

================  ===================  ==========  ==================================================  =====  ======
Unit              Module               Clock       Contents                                            Flops  Cells
================  ===================  ==========  ==================================================  =====  ======
fence scoreboard  ``ord_scoreboard``   lclk        SLOTS slot states, 16 epoch counts, flag release,   1,200  9,000
                                                   response filter, retire bitmap
egress            ``ord_egress``       lclk        request issue, ordered-read check, response input,  3,900  17,000
                                                   WritePull queue, .io arbitration, watermarks,
                                                   output stages
cache queue       ``ord_cache_queue``  fclk, lclk  request header FIFO, write data store, sideband     1,000  6,000
io queue          ``ord_io_queue``     fclk, lclk  header and payload store, partitions, sideband      1,000  5,000
ingress           ``ord_ingress``      fclk        input registers, protocol checks, slot allocator,   1,600  8,000
                                                   epoch, stamps, credit return, CQID beats
slot return       ``ord_slot_return``  lclk, fclk  FIFO of retired slots, 16 deep, Gray pointers       150    600
registers         ``ord_regs``         cclk        AXI4-Lite slave, registers, error collection,       700    5,000
                                                   crossings
clock and reset   ``ord_clock_reset``  all         divider, test mux, reset synchronisers, bridge,     40     200
                                                   generation
total                                                                                                  9,590  50,800
================  ===================  ==========  ==================================================  =====  ======

The egress contains ``ord_scoreboard``, ``ord_watermark``,
``ord_output_stage`` and ``ord_writepull_queue``. The SRAMs, clock gates,
clock mux and synchronisers sit behind the wrappers ``ord_sram_128x64``,
``ord_sram_64x64``, ``ord_clock_gate``, ``ord_clock_mux``, ``ord_sync`` and
``ord_reset_sync``.

4.2 Ingress
~~~~~~~~~~~

The ingress registers every west input at the edge that samples it, with the
register banks gated on their valids. The request class, and whether the
request is legal (a known opcode, with its data line for class W), are
decoded from the pins and registered with the request, so the write enables
of the request FIFO, its sideband and the data store fan out from flops. In
the next cycle the ingress decodes the TLP class, applies the remaining checks
of the Interface Specification, section 4, takes the lowest free slot of the
free bitmap, assigns the epoch and the stamps, and forms the CQID beat. At
the following edge it writes the SRAMs and sideband flops and advances the
write counts, and one edge later the counts are registered in Gray code for
the crossing. Each credit output has a count of
credits owed and pulses while the count is not zero, so the pool after a reset
and the returns of freed entries share one path. ``w_flag_credit`` follows a
Gray count of flags sent, which lclk advances at the ``e_io`` handshake of
each flag.

4.3 Queues
~~~~~~~~~~

The cache queue holds the request header FIFO, SLOTS deep and indexed by the
write count modulo SLOTS, and the write data store, indexed by slot. The FIFO
can never overflow, because every entry holds a slot, so its read count does
not cross back. The io queue holds 64 entries, with one index for the two
header macros and the eight payload macros. The partitions are P (entries 0 to
31), NP (32 to 47) and Cpl (48 to 63), and an entry's index is its partition
base plus its count modulo the partition size. The partition read counts cross
back to fclk to free entries and return credits.

Every count used in a stamp is 9 bits wide. Fields that do not fit the header
word sit in flop sideband arrays, written in fclk and read in lclk only after
the entry's write count has crossed. The request header word is given in the
table below.

=======  =======  ======================================
Bits     Field    Source
=======  =======  ======================================
[4:0]    opcode   request
[5]      nt       request
[51:6]   address  request
[58:52]  slot     allocator
[62:59]  epoch    ingress epoch
[63]              0
=======  =======  ======================================

The request sideband holds the ordered bit and the 9-bit P stamp. The io
sideband holds the flag bit, the 4-bit epoch and the 9-bit stamp, which is the
request write count for a flag and the P write count for an NP or Cpl TLP.

4.4 Scoreboard
~~~~~~~~~~~~~~

Each slot holds busy, issued, its class, its epoch, and whether its GO, pull
and data event have been seen. Each of the 16 epochs has a 9-bit count, which
holds up to two events for each of the SLOTS slots. A class W request adds two
to its epoch's count when it is issued, and its GO and its data event each
subtract one, and a GO_WritePull_Drop subtracts two. The count takes an
issue, a GO or drop and a line-sent event at one edge.

Responses and ``e_rdone`` beats are registered at the pin, looked up in the
next cycle, and checked and applied from the registered lookup (section 4.6).
In each cycle the lowest slot whose events are complete is selected and pushed
into the slot-return FIFO. A selected slot leaves the busy set at once, so the
filter treats it as idle before its number has returned to the allocator.

4.5 Egress
~~~~~~~~~~

The egress drives the three east channels. Each channel chooses one line per
cycle on registered state, reads it from its SRAMs and loads it into an output
stage of three entries. An entry is reserved at the choice and freed by the
handshake. The read pipeline keeps a line in flight for three cycles, so three
entries are needed to sustain one line per cycle, and two would carry only two
lines in three cycles. The east readies reach only the clock-gate enables and
next-state selects of the output stages and of the P left count, and the
``e_io`` credit pulses are registered at the port before they are counted.

The WritePull queue holds 32 entries of slot, UQID and a bogus bit, written in
response order. ``e_rsp_ready`` is registered and keeps four entries free,
because a response reaches the queue only through the pin and lookup
registers. The .io channel chooses among the eligible P, NP and Cpl heads by
round robin.

4.6 lclk pipeline
~~~~~~~~~~~~~~~~~

The channels run the pipeline in the table below, counted from the choice in
cycle k. The choice uses registered state only. Each watermark moves by at
most one entry per edge, so an entry can be chosen no earlier than the cycle
after the watermark has passed it.

=======  =================================  ==============================  ==================================
Edge     Request channel                    Data channel                    io channel
=======  =================================  ==============================  ==================================
cycle k  choice of the FIFO head below its  choice of the WritePull queue   choice of an eligible P, NP or Cpl
         watermark, with ``cache_en`` and   head, with a free entry         head, with ``io_en``, a class
         a free entry                                                       credit and a free entry
k+1      header SRAM samples the read       data store samples the slot,    header and payload SRAMs sample
         address, entry reserved            entry reserved                  the entry, credit spent, P chosen
                                                                            count advances
k+2      header word loaded, valid high     line loaded (zeros if bogus),   TLP loaded, valid high
                                            valid high
k+3      earliest handshake, entry freed,   earliest handshake              earliest handshake, P left count
         request issued                                                     advances
=======  =================================  ==============================  ==================================

At the issue, the scoreboard marks the slot issued with its class and epoch, a
class W request adds two to its epoch's count, and the issued count advances,
all at edge k+3 from a register loaded with the header word. A line handed
over reaches its slot and epoch count from a register in the same way, one
edge after its handshake. The request carries the CQID formed from its header
word.

The response path registers a response at the pin and registers the slot
lookup in the next cycle. The filter then checks the registered lookup, and
the slot and the WritePull queue are written at the following edge, the epoch
counts one edge later. An event applied to a slot in the cycle of a lookup of
that slot is merged into the looked-up bits, so a second response to the slot
in the next cycle sees the first. ``e_rdone`` takes the same path. A pulled
line is chosen once it is the head of the WritePull queue and then follows
the data channel of the table.

4.7 Latency budget
~~~~~~~~~~~~~~~~~~

The west-to-east latency without contention is made up as the table below
shows. It runs from the fclk edge at which the fabric launches the beat to the
lclk edge of the east handshake.

===============================================  ==============  ========
Step                                             Cycles          Time, ns
===============================================  ==============  ========
launch to the input register                     1 fclk          0.909
SRAM write and write count update                1 fclk          0.909
Gray count register                              1 fclk          0.909
wait for the first lclk sampling edge            up to 1 lclk    1.000
two synchroniser stages                          2 lclk          2.000
watermark passes the entry                       1 lclk          1.000
choice, registered as the read command           1 lclk          1.000
SRAM read into the output stage                  1 lclk          1.000
output stage to the handshake                    1 lclk          1.000
total                                            3 fclk, 7 lclk  9.727
allowed                                          3 fclk, 8 lclk  10.727
===============================================  ==============  ========

The latency was at most 8.804 ns from the launch edge to the east handshake
edge, measured in the testbench. The budget of 3 fclk plus 7 lclk cycles stays the design
budget against the 3 fclk plus 8 lclk cycles allowed, and the spare lclk
cycle is kept for timing fixes. A further pipeline stage in the ordering check
would use it up, so the watermark step, the choice and the per-cycle epoch
update must each close in one lclk cycle.

4.8 Slot return
~~~~~~~~~~~~~~~

``ord_slot_return`` is a 16-entry FIFO of retired slot numbers, written in lclk
and read in fclk, with Gray pointers. The allocator frees each slot that it
reads, and one ``w_req_credit`` follows. A retire takes 1 lclk cycle into the
FIFO, 3 fclk cycles through the pointer synchroniser and 1 fclk cycle to free
the slot and register the credit pulse, 4.636 ns in all.

4.9 Registers
~~~~~~~~~~~~~

``ord_regs`` is the AXI4-Lite slave on cclk with the registers of the
Interface Specification, section 8. Its handshake outputs and ``s_irq`` are
cclk flops, so the south outputs are launched by cclk edges, the clock of
their budget at ``s_cclk``. The CTRL enables pass to lclk as a synchronous path and
are registered once in lclk. EPOCH_LIMIT is sampled in lclk, also as a
synchronous path, one lclk cycle after the lclk side leaves a datapath reset,
and the reset value is taken while the register block is still in reset.
fclk copies the sampled value as it copies the generation (section 3.2).

Error events from lclk are held sticky until cclk takes them. Error events
from fclk are held in a pending register and passed by a toggle handshake, so
repeated events merge until the handshake completes. The handshake's word is
taken into one cclk flop a bit (``fclk_taken``), which ERR_STATUS and the
first error pointer ERR_FIRST read (Interface Specification, section 8.5).

Only ``por_n`` clears either path, so that no event taken before a datapath
reset is lost. The fclk side of the handshake is cleared through its own
synchroniser of ``por_n`` on fclk, and the lclk sticky bits through the one on
lclk. An event waiting in the pending register or in the handshake's word
therefore crosses during a datapath reset as it would without it, within the
16 cclk cycles that the Interface Specification allows. During a cclk reset
the cclk flops that take the lclk bits are held at 0, so the lclk sticky bits
keep every lclk event and ERR_STATUS takes them together in the first cclk
cycle after the reset. The handshake's cclk side has no reset of its own, so
a cclk reset replays no toggle. The event counters live in lclk, where the datapath reset
clears them, and are read as a synchronous path.

4.10 Clock domain crossings
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The crossings and their schemes are given in the table below.

=================================================  ==========  ==========  =================================
Signal                                             From        To          Scheme
=================================================  ==========  ==========  =================================
request FIFO and partition write counts, 9 bits    fclk        lclk        Gray code, two-stage ``ord_sync``
partition read counts, 9 bits                      lclk        fclk        Gray code, two-stage ``ord_sync``
count of flags sent                                lclk        fclk        Gray code, two-stage ``ord_sync``
slot-return FIFO pointers                          both        both        Gray code, two-stage ``ord_sync``
SRAM contents and sideband arrays                  fclk        lclk        read only after the write count
                                                                           has crossed
generation and sampled EPOCH_LIMIT                 lclk        fclk        copied while the fclk ports are
                                                                           idle
datapath reset request, state reset and ready      both        both        levels, two-stage ``ord_sync``
reset inputs                                       pin         own domain  ``ord_reset_sync``
ingress error events                               fclk        cclk        pending register and toggle
                                                                           handshake
EPOCH_LIMIT                                        cclk        lclk        synchronous, sampled as lclk
                                                                           leaves reset
CTRL, counters, egress errors, STATUS              lclk, cclk  cclk, lclk  synchronous
=================================================  ==========  ==========  =================================

Every path between fclk and lclk or cclk is bound to one fclk period,
909 ps, with clock latency ignored. The fclk copies of the generation and the
sampled EPOCH_LIMIT need a tighter bound, derived in the table below. When
the fclk side is already ready, as after a reset of either side, the copy is
taken at exactly one fclk edge: two fclk periods after the synchroniser's
first stage takes the lclk ready. The first stage can take the ready at the
lclk edge that raises it, and the words change one lclk cycle after that
edge.

==========================================================  ==========
Step                                                        ps
==========================================================  ==========
copy edge after the lclk edge that raises ready, 2 x 909    1818
words change, one lclk cycle after that edge                -1000
window from the launching lclk edge                         818
lclk insertion delay over fclk's, at most lclk's limit      -350
setup and margin                                            -68
bound on the data path                                      400
==========================================================  ==========

Both SDC files hold this bound on the paths into ``fclk_generation`` and
``fclk_flag_limit``, and sign-off times it at every corner. The routed paths
are reported in the run record of each release run.

-----------------
5. Ordering Rules
-----------------

5.1 Rules
~~~~~~~~~

The ordering rules are implemented as follows.

1. Every .cache request takes the current fence epoch at ingress. A flag takes
   the same epoch and then advances it. A request in the same fclk cycle as a
   flag takes the advanced epoch, because within one cycle a TLP is earlier
   than a request. Flags are limited by flag credits, at most EPOCH_LIMIT (1 to
   15) held, so at most 16 epochs are live.
2. A class W request adds two to its epoch's count when it is issued, and its
   GO and its data event each subtract one. Issue, GO and data event can meet
   on one count in one cycle.
3. A flag carries the request FIFO write count at its arrival, without the
   requests of its own cycle. It may be chosen when it is the P head, the
   request issued count has reached its stamp, and its epoch's count is zero.
   Flags leave in order, so only the oldest live epoch is checked.
4. An ordered read carries the P write count at its arrival, with a TLP of its
   own cycle. It may be chosen when the count of P TLPs handed over on
   ``e_io`` has reached its stamp.
5. P, NP and Cpl each stay in order. NP and Cpl carry the P write count at
   arrival and may be chosen only when the P chosen count has reached it. This
   is enough because all classes share one in-order output stage. P may pass
   NP and Cpl, and NP and Cpl are unordered to each other. A TLP is chosen
   only with a class credit, output-stage room and ``io_en``.
6. Each queue has an in-order watermark that walks its entries one per cycle
   and passes an entry once its stamp is reached, while the compare is still
   in range. There are four watermarks, on the request FIFO (ordered-read
   stamps against the P left count), the P partition (flag stamps against the
   request issued count), and the NP and Cpl partitions (stamps against the P
   chosen count). An entry without a stamp condition counts as reached, and
   an entry is eligible once the watermark has passed it. Section 5.2 shows
   that the compare stays in range.
7. A WritePull queues its slot and UQID. The data channel reads the slot's line
   from the data store and sends it, and the data event happens at the
   ``e_data`` handshake. A slot retires when it has every event of its class,
   returns through the slot-return FIFO and frees one request credit.
8. Each slot's state filters its events. A response or ``e_rdone`` that fails
   the filter sets an error bit and changes no slot and no count. A rejected
   WritePull is answered with a bogus line, so the host is not left waiting.

5.2 Stamp window
~~~~~~~~~~~~~~~~

A stamp S is compared with its watched count C as ``(C - S) mod 512 < 256``.
This is correct whenever the true difference C - S lies from -256 to 255, and
the bounds below keep it there for every entry that the watermark has not yet
passed.

C never trails S by more than the items counted in S but not yet in C. For a
flag these are the requests still in the FIFO, at most 128. For an ordered
read they are the P TLPs held or in the output stage, at most 32 + 3. For an
NP or Cpl TLP they are the P TLPs held, at most 32.

For the upper bound, let L be the delay from an entry's arrival until the lclk
side sees it, at most 3 fclk plus 3 lclk cycles, or 6 lclk cycles. The stamps
along each queue never decrease, where an entry without a stamp takes the
count at its arrival. At arrival C - S is at most 0, because every event
already in C belongs to an item counted before S. Each watched count moves by
at most one per lclk cycle. While the watermark waits at an earlier entry Y
that is not yet visible, C - S is at most the value for Y, which is at most
L. While it waits at an entry whose stamp is not reached, C - S is below 0.
Otherwise the watermark moves one entry per cycle. At most the queue depth
less one entries lie ahead of the entry, so the watermark reaches it at most
depth cycles after the last wait, and C - S is then at most L plus the depth.
The bounds are given in the table below.

=============  ===================  ==================  =====  ======  =======
Watermark      Stamp                Watched count       Depth  Lowest  Highest
=============  ===================  ==================  =====  ======  =======
request FIFO   P write count        P TLPs handed over  128    -35     134
P partition    request write count  requests issued     32     -128    38
NP partition   P write count        P TLPs chosen       16     -32     22
Cpl partition  P write count        P TLPs chosen       16     -32     22
=============  ===================  ==================  =====  ======  =======

Every difference stays inside -256 to 255, with at least 121 counts to spare
on the upper side, so a stamp compare is right however long its entry waits.
8-bit counts would not do, because the request FIFO reaches 134, beyond the
127 that their window allows.

-----------------
6. Model Checking
-----------------

6.1 Models
~~~~~~~~~~

The message protocol and the lclk pipeline are each checked by a Murphi model
with rumur. ``make model`` builds and runs both, outside CI. The models are
given in the table below, with their sizes, state counts and run times.

============  ==========================  ==============================================  =========  ==========
Model         Level                       Size                                            States     Time
============  ==========================  ==============================================  =========  ==========
ord_messages  messages                    2 slots, 2 generations, 2 epochs with 1 flag    2,942,248  130 s
                                          credit, P 2, NP 1, link buffer 1 per class,
                                          WritePull queue 1
ord_pipeline  lclk scoreboard and egress  2 slots, 3-entry output stages, WritePull       1,529,312  about 140 s
              pipeline, cycle by cycle    queue 2, link P 2 and NP 1, at most 3 items
                                          in the block, 2-bit counts
============  ==========================  ==============================================  =========  ==========

Both models pass every invariant (order, data, slot ownership, credits and
counters), the deadlock check and a drain check, in which the block must be
able to empty from every state if the host answers. The stamp window of
section 5.2 agrees with both.

6.2 What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The message model leaves out Cpl TLPs, which follow the rules of NP, the
ordered bit of RC reads and the ``w_cqid`` beats. The pipeline model leaves
out the RC and GN classes and the response filter apart from a repeated
WritePull. It takes the slot-return FIFO crossing as one edge, has one
synchroniser stage instead of two, and holds at most 3 items in the block.
Liveness is checked as the reachability of a drained state, not under
fairness. A message run with 3 slots did not finish in 600 s.

6.3 Hazards
~~~~~~~~~~~

Each rule in the table below was changed in turn in a model, and the models
caught every change. The table also gives the testbench run that covers the
same case in the RTL.

==============================================================  ========================
Rule changed                                                    Testbench run
==============================================================  ========================
a request in the same fclk cycle as a flag takes the old epoch  ordering
(R1)
a flag is checked on its epoch count only                       epochs
a flag is checked on the issued count only                      epochs
a read slot retires on its GO alone (R4)                        workload
the filter accepts a slot that is busy but not issued (S5)      errors
the generation is not checked (R3)                              resets, errors
retire is decided per event from the other event's registered   backpressure
bit, so GO and ``e_rdone`` of one read in one cycle never
retire the slot
an epoch count takes one event per cycle                        epochs
an ordered read is compared with the P chosen count instead of  ordering
the P left count
an NP TLP passes its watermark without the compare              ordering
a 2-entry output stage (R5)                                     workload, writes_bound
the data-stage reservation ignores the SRAM read register       backpressure
1-bit counts                                                    ordering, epochs
==============================================================  ========================

Three changes were not caught at the model sizes, and the testbench alone
covers them:

- A flag stamp compared with the chosen count instead of the issued count
  passes, but with no margin, so the issued count is kept (epochs).
- The ``e_rsp_ready`` margin for responses in flight (workload).
- The reservation of the io output stage (backpressure).

-----------------------------------
7. Throughput and Slot Lifetime
-----------------------------------

The block carries one 64-byte line per lclk cycle across ``e_data`` and
``e_io``, which is 64 GB/s. Each channel can move one line per cycle, each
output stage sustains that rate (section 4.5), and the epoch counts take an
event in every cycle. ``e_rsp`` takes one response per cycle, so writes alone
reach full rate only when each write gets one combined GO_WritePull. With
WritePull and GO sent apart, each write needs two responses and writes alone
reach 0.5 line per cycle, or 32 GB/s. Read GOs share the same channel, so
mixed traffic must not need more than one response per cycle.

The rate counts lines as the Interface Specification, section 7.2 defines
them. A header-only TLP at the ``e_io`` head while ``e_data`` has no line
costs that cycle's line, so the rate also depends on the share of TLPs that
carry a line.

A write holds its slot, and with it one request credit, for the times in the
table below. The launch, the slot return and the fabric reuse are taken at
their worst case, including the full synchroniser wait, and the pull is taken
as measured in the testbench.

================================================  ==============  ==============
Step                                              Cycles          Time, ns
================================================  ==============  ==============
launch to the ``e_req`` handshake (section 4.7)   3 fclk, 7 lclk  9.727
host round trip, ``e_req`` to GO_WritePull        R               R
pull to the ``e_data`` handshake (section 4.6)    6 lclk          6.000
slot return and credit pulse (section 4.8)        1 lclk, 4 fclk  4.636
fabric reuse of the credit                        2 fclk          1.818
lifetime                                                          R + 22.181
================================================  ==============  ==============

The fabric's reuse time is an estimate of its own logic. Writes alone at one
line per ns need SLOTS lines in flight, so the lifetime must not exceed 128 ns.
The largest round trip at which 128 slots hold full write rate is therefore
128 - 22.181 = 105.8 ns. At a round trip of 127 ns the lifetime is 149.2 ns,
and writes alone reach 128 / 149.2 = 0.858 line per cycle, which is 54.9 GB/s,
or 86% of the full rate. In mixed traffic at that round trip the full rate
holds when .io lines make up at least 14.2% of the lines, and the workload
run is made there.

The requirement's 128 ns cannot be met by any slot count from 64 to 128,
because the bound is SLOTS nanoseconds less 22.2 ns and the slot must live
from ingress to its last event. The shortfall at 127 ns stays listed as a
miss with its measured figure.

In the workload run the fabric presents a request in 85% of fclk cycles and
a TLP in 80%, as far as its credits allow. The requests are 85% class W and
5% each of classes RD, RC and GN, with 5% of the reads ordered. The TLPs are
50% P, 25% NP and 25% Cpl, without flags. The host answers every write with a
combined GO_WritePull. The run is measured in two windows, which differ only
in the share of TLPs that carry a line.

The rates measured in the testbench are given in the table below. Launch to
the ``e_req`` handshake took 8.8 ns, measured in the testbench, against
9.727 ns in the table above, so writes alone still held full rate at a 107 ns
round trip.

============  =====================================================  ==========
Run           Traffic                                                Rate, GB/s
============  =====================================================  ==========
writes_bound  writes alone, combined responses, 107 ns round trip    64.00
writes_127    writes alone, combined responses, 127 ns round trip    55.68
split_rsp     writes alone, WritePull and GO sent apart              32.02
workload      mixed, 127 ns round trip, every TLP with a line        64.00
workload      mixed, 127 ns round trip, 40% of TLPs header-only      60.80
============  =====================================================  ==========

------------
8. Memories
------------

All 19 macros are the kit's two-clock register files, written on ``wclk`` =
fclk and read on ``rclk`` = lclk, each behind its wrapper. The queues and their
macros are given in the table below.

=====================  ====================  ==============  =====  ==================================
Queue                  Macro                 Size, um        Count  Index
=====================  ====================  ==============  =====  ==================================
.cache write data      fakeregfile_128x64    8.36 x 33.6     8      slot
.cache request header  fakeregfile_128x64    8.36 x 33.6     1      write count modulo 128
.io payload            fakeregfile_64x64     8.36 x 28.0     8      partition base plus count
.io header             fakeregfile_64x64     8.36 x 28.0     2      partition base plus count
=====================  ====================  ==============  =====  ==================================

The macros total 4,870 um\ :sup:`2`. Each has about 210 signal pins on M4 at a
0.144 um pitch along its left edge in R0. Reads are synchronous. The read
address is sampled at the ``rclk`` edge, and the data is valid 218 ps later in
the typical view and held until the next read. Every input has 50 ps of setup
and hold. The write mask is tied high, since every write is a whole word. A
queue entry is never read before its write count has crossed, so a write and a
read never meet on one address.

The kit gives only a typical Liberty view and no GDS for these macros. Timing
at the SRAM pins therefore carries a 10% derate, DRC and LVS treat the macros
as black boxes, and every figure that rests on them is an estimate. The kit's
behavioural models have the wrong ports, so the project writes its own, with
the kit's pin names.

-------------
9. Floorplan
-------------

9.1 Outline
~~~~~~~~~~~

The outline is a rectangle of about 2:1 with its long axis from west to east.
It was fixed at RTL freeze as a constant of the floorplan, so that the block's
size does not move with a netlist change. The core holds the frozen netlist
at SLOTS = 128 at 54% utilization of standard cells and macros, with an
allowance for the clock tree and repair equal to the growth from the scan
netlist to the routed design of run 004 (7,045.0 to 8,341.5 um\ :sup:`2`,
18.4%). The die adds a margin of 0.432 um at the west and east and 2.16 um at
the south and north, and must not exceed 25,600 um\ :sup:`2`. The routed
utilization is measured against this core by the cell check.

============================================  ===============
Item                                          Area, um\ :sup:`2`
============================================  ===============
synthesised standard cells                    6,259
scan flop swap                                786
allowance for clock tree and repair (18.4%)   1,296
macros                                        4,869
cells and macros                              13,210
core of 222.480 x 110.160 um                  24,508
die of 223.344 x 114.480 um                   25,568
============================================  ===============

9.2 Macro rows
~~~~~~~~~~~~~~

All macro pins lie along one long side, on M4, and M1 to M4 are blocked over
the macros. Of the layers above, only M6 runs from west to east, so the
datapath must not cross a band of macros. The nine .cache macros therefore
stand along the north edge and the ten .io macros along the south edge, flush
with the core edge. They are placed in facing pairs, MY then R0, so the two
pin sides of a pair face one pin channel of 10 to 15 um, and the backs of
neighbouring pairs abut. With 12 um channels the north row (four pairs and one
single macro with its own channel) is 135 um long and the south row (five
pairs) 144 um. Centred in the 222.5 um core, the rows leave at least 39 um at
each end for the ingress and the egress. The band between the rows is
110.2 - 33.6 - 28.0 = 48.6 um tall.

The ingress is placed at the west, the scoreboard and egress at the east, and
the registers at the east end of the south edge, where the .io row leaves the
edge free, next to the AXI pins.

9.3 Routing of the datapath
~~~~~~~~~~~~~~~~~~~~~~~~~~~

At any section from west to east, each macro brings one 64-bit bus, its write
bus if it lies east of the section or its read bus if it lies west. The north
row therefore carries 576 wires and the south row 640, about 1,260 long wires
with the addresses. The band has 925 M4 and 693 M6 tracks, 1,618 in all, of
which an estimated 1,150 remain after derating and straps, too few once the
local nets are added. The buses of each row therefore run on M6 over their own
row, which has 525 tracks over the north row and 437 over the south, and drop
into the pin channels on M5. What does not fit there uses the band, with the
local nets. No routing blockage above M4 is placed over the macros. The band
and the rows together give about 2,580 raw tracks for the long wires, and
global routing must keep the M4 and M6 use in the band below 80%.

9.4 Pins and layers
~~~~~~~~~~~~~~~~~~~

Signals use M1 to M7, and M8 and M9 carry power only. Pins are on M4 and M6 on
the west and east edges and on M5 and M7 on the south and north edges. The
pin order of each edge is given in the table below.

=====  ======  =====  =========================================================================
Edge   Layers  Pins   Order
=====  ======  =====  =========================================================================
West   M4, M6  1,242  north half ``w_req``, ``w_data``, centre ``fclk``, ``fclk_rst_n``, credits,
                      ``w_cqid*``, ``w_up``, south half ``w_io_*``
East   M4, M6  1,289  north half ``e_req``, ``e_data*``, ``e_rsp*``, ``e_rdone*``, centre
                      ``lclk``, ``lclk_rst_n``, ``por_n``, ``e_up``, south half ``e_io_*``
South  M5, M7  109    east end ``s_*``, ``s_cclk``, ``cclk_rst_n``
North  M5, M7  66     ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
=====  ======  =====  =========================================================================

The west and east edges each carry at most 645 pins per layer on 110 um, at
least 0.16 um per pin, which is 3.4 M4 tracks or 2.6 M6 tracks.

--------------
10. Power Grid
--------------

The grid has M1 and M2 rails along the standard-cell rows, M5 and M6 straps
that tie the rails together and cross the macros' M4 supply pins, M7 straps,
and an M8/M9 mesh that forms the block's power pins. Static IR drop must stay
within 3% of the supply on each rail, with each SRAM taken at 3 mW (57 mW for
the 19 macros) and the standard cells at the power of the workload run. The
sign-off configuration adds the 3 mW to the power that each macro's Liberty
view gives (about 5.8 mW), so the drop is judged at about 8.8 mW a macro.
That bounds the 3 mW of this section from above, and the sign-off limit is
kept as it stands. The figures are given in the run records, and those that rest on the SRAM power
are estimates.

The straps of each rail are listed in the table below. Every layer carries
one VDD and one VSS strap per pitch. M7 allows at most 0.64 um of width, so
its straps are half as wide as the current needs and run at half the pitch.

=====  ===========  ============  ==========  ===================================
Layer  Width (um)   Spacing (um)  Pitch (um)  Use
=====  ===========  ============  ==========  ===================================
M5     0.120        0.072         5.4         core, ties the rails
M5     0.216        0.072         2.16        over each macro, crosses its M4 bars
M6     0.288        0.096         5.4         core
M7     0.544        0.160         2.7         core
M8     2.000        0.700         5.4         core, power pins
M9     2.000        0.700         5.4         core, power pins
=====  ===========  ============  ==========  ===================================

The block is fed from the parent through micro-bumps on M9, 27 um apart
along a row and 54 um between rows, with the rails alternating along a row
and from row to row. Each rail therefore has a bump every 54 um. Each bump is
taken as a 16 um square pad that contacts every strap of its rail lying
wholly under it, and it is centred between a VDD and a VSS strap so that it
covers three straps of its rail. The sign-off configuration feeds each net
at points along those straps. The drop is estimated by ``make ir`` and
judged by sign-off with the same feed points.

----------------
11. Clock Trees
----------------

Each of lclk and fclk has one balanced tree from its pin, built by the tree
builder with SLVT buffers against the clock wire RC of section 11.1. The
builder puts its own non-default rule (double spacing) on the root net of each
tree and each gated subtree. The register-file clock pins, the forwarded
clock's port buffer and the cclk generator are taken off before the tree and
hung on early branches afterwards, because the builder would otherwise give
the macros a tree of their own and clock the divider with the registers.

Each early branch has a driver beside its tap and a buffer beside each pin,
one group per clock, macro row and quarter of the core. A tap is a tree net
above every clock gate, so that no macro is clocked through a gate. The tap of
each group is chosen, in three passes that measure the built branch, so that
the pins arrive at a target given in the table below.

=============  =================================================  ===================================
Pins           Target                                             Reason
=============  =================================================  ===================================
``wclk``       40 ps before the fclk register mean                50 ps hold at the write pins
``rclk``       20 ps before the lclk register mean                read-side setup, inside the spread
s_cclk buffer  20 ps before the cclk register mean                forwarded clock level with cclk
=============  =================================================  ===================================

The divider, its inverter and the clock mux are clocked from the buffer at
the lclk port and stand halfway to the cclk tree's roots, so that the cclk
registers arrive about 60 ps after the lclk mean at SS. Paths from lclk into
cclk registers take hold buffers for that difference. In shift the mux passes
lclk without the divider, and hold is repaired in that mode too.

Before the tree, every cclk register that placement left more than 50 um
(Manhattan) from the median of the cclk registers moves towards it to that
distance, since the registers beside the west end of the AXI pins would
otherwise be clocked through a chain of repeaters. The forwarded clock's port
buffer stands at the ``s_cclk`` pin from the start, so its branch driver is
placed beside it and the long wire to it is a trunk net. The south outputs,
timed against ``s_cclk``, get their hold repair in a session of their own
with the fast corner alone, in func and in shift, since a session with both
corners gives the forwarded clock its slow latency at the fast corner too.

The tree is built to a 60 ps slew at every clock-tree pin at the slow corner.
A BUFx4 driving 23 fF gives an estimated 57 ps at the typical corner and
91 ps at the slow corner, so a tree built to the typical corner would miss at
the slow one. The flow repairs every clock-tree pin above 50 ps by estimate.
A driver first takes the next size. A pin at the end of a long wire, whose
driver already switches fast, gets a repeater halfway along the wire, or its
driver moves to the centre of its loads when it is the only load on its own
input. The project's clock script measures skew, insertion delay and slew over
all sinks, macro clock pins included, against the limits of section 13.

Routed wires come out slower than their global-route estimate, so both kinds
of slew are repaired with a margin on global wires. The margins are given in
the table below, from the ratio of routed to global-route slew on the final
database of run 022.

==============  ==============================  ===========  ==========  ==========
Pins            Worst ratio, routed to global   Limit        Ratio used  Target
==============  ==============================  ===========  ==========  ==========
signal          1.47 (FF routed to SS global)   320 ps       1.47        208 ps
clock tree      1.34 (SS)                       60 ps        1.34        44 ps
==============  ==============================  ===========  ==========  ==========

The signal target is Liberty's limit less 35%, and the repair runs again
after each timing repair, since that keeps only Liberty's limit. On the clock
tree, a buffer that switches fast and drives only buffers hands the far half
of its loads to a repeater halfway to them when they read over 44 ps, and the
divider and the clock mux, which the tree takes as the root of cclk, get the
same. A repeater whose rerouted net is slower is undone.

Before the tree is built, each clock gate is cloned for every cluster of its
registers, of at most 64 registers within 30 um, and each clone stands at its
cluster with the original's clock, enable and test-enable nets. Clones are
sized by their load (ICGx2 up to 16 registers, ICGx3 up to 40, ICGx4 above),
and the builder balances the levels of gated and free branches. Below the
cclk root, buffers that drive only buffers or gates are removed while the
root drives at most 12 loads, so the cclk sinks arrive closer to the lclk
mean.

After the tree, and again on global-route wires, every branch (a clock gate
with its registers, a leaf buffer, a register-file group driver, or a
register that the builder hung on a trunk net) may move to the net of its
own domain whose arrival suits its target, the clock's register mean. Each
leaf buffer stands at the centre of its registers, so its long wire is a
trunk net that the router keeps on the clock layers. A net takes at most one
moved unit in a round. On the rerouted wires a move whose new net has a clock
pin over 60 ps is undone, then a round that still widens a clock's skew is
undone for that clock, as is a size step or a split leaf that leaves the net
above it over the slew target.

On the routed extraction, the ECO stage steps a clock gate or leaf buffer
whose registers arrive more than 15 ps from their clock's mean by one Vt
flavour towards it (SLVT to LVT to RVT to delay), in two rounds. A step is
kept only when it narrows the gap without widening the clock's skew and
keeps the setup and hold slack of its registers. A flavour change keeps the
cell's layout, so no wire changes.

11.1 Clock wire RC
~~~~~~~~~~~~~~~~~~

The tree is built against 35.8 ohm and 0.183 fF per micrometre of estimated
clock wire. These figures come from the extraction of the routed clock nets of
run 004, divided by the wire length that the placement estimate gives the same
nets, with the estimate's own via stacks at the pins kept. The measured
figures are given in the table below, per micrometre of estimated wire.

=========  ==========  ==========  =========  =============================
Nets       Routed mm   ohm/um      fF/um      Layers of the routed wire
=========  ==========  ==========  =========  =============================
Leaf       19.5        43.6        0.179      M2 44%, M3 42%, M4 10%
Trunk      12.6        22.7        0.189      M4 47%, M5 44%, M6 5%
All        32.1        35.8        0.183
=========  ==========  ==========  =========  =============================

An M5 estimate (19.3 ohm/um, 0.172 fF/um) is 1.6 times short of the leaf
resistance. The global router holds only the clock nets that drive no
register to the clock layers M4 to M7. A leaf net, which drives register or
macro clock pins, takes the signal layers and lands mostly on M2 and M3, at
about 31 ohm/um with 17 ohm for each via. The tree and its branch taps are
built on the figures of all clock wire. The slew repair of section 11 uses
the leaf figures, the highest measured, to keep the leaves under the limit.

----------
12. Scan
----------

Every flop is a scan flop. The flow swaps flops for ``SDFH`` cells after the
floorplan and stitches the chains by location after global placement. Chains
never mix clock domains, and each holds at most about 400 flops. Synchroniser
stages are not placed on chains. The chain count is fixed in the RTL ports as
SCAN_CHAINS = 32.

After the clock tree the flops of each domain are ordered again, so that the
flops of one leaf clock driver follow each other and see almost no skew in
shift. The leaf clusters are taken along a serpentine over the core, and within
each window of eight clusters the latest clock comes first. Where a link still
has a capture clock later than its launch clock by more than 15 ps at FF, after
the pessimism of their common clock path is removed, a lockup latch
(``DLLx1``, transparent while the clock is low) is placed between the two flops.
It is clocked by the launching flop's clock net, so the bit reaches the next
flop half a cycle after the launch. The cclk divider, which is clocked at the
lclk root, gets no latch after it and its link is repaired with hold buffers
instead. The new links are then repaired for slew at SS and for shift hold at
both corners, with the clock gates timed. Each chain keeps its domain, ports
and length. The order after the clock tree is the one that the shift
simulation checks.

``scan_en`` reaches about 11,000 scan-enable and clock-gate pins, and each
datapath reset register a few hundred loads. After stitching, each of these
nets gets a buffer tree built from the places of its loads. A leaf buffer
(``BUFx4``) takes at most 24 loads within a half-perimeter of 40 um, and a
branch buffer (``BUFx8``) at the centroid of its group drives at most four
nodes. A root far from its tree drives it through a buffer of its own beside
the root. Placement reports every tree pin above 160 ps at SS, half the kit's
320 ps limit, since routed wire is more resistive than the estimate.

The split, set from the synthesised flop counts of the full design, is given
in the table below. The flops of each domain are ordered along a serpentine
over bands of the core and cut into chains of equal length.

======  ======  ======  ================
Domain  Flops   Chains  Flops per chain
======  ======  ======  ================
fclk    3,623   10      362 or 363
lclk    7,055   20      352 or 353
cclk    103     2       51 or 52
======  ======  ======  ================

Release 1.1 adds twelve cclk flops to chain 31, after the last ``err_status``
flop that does not end it, so the cclk chains then hold 51 and 64 flops
(Release 1.1 Change Plan, section 3).

------------------------
13. Sign-off Targets
------------------------

The targets are given in the table below. Timing is signed off at SS (0.63 V,
100 C) with 5% OCV, and hold also at FF. The measured results are given in the
run records.

=========================================================  =====================  ===============
Target                                                     Limit                  Measured by
=========================================================  =====================  ===============
setup, func and shift modes                                no negative slack      sign-off timing
hold at SS and FF, func and shift modes                    no negative slack      sign-off timing
port budgets                                               Interface, section 2   sign-off timing
skew within a domain, macro clock pins included            80 ps                  clock script
insertion delay, lclk and fclk                             350 ps                 clock script
insertion delay, cclk                                      420 ps                 clock script
slew at every clock-tree pin, every corner and mode        60 ps                  clock script
hold buffers                                               10% of cell area       project script
SLVT cells (LVT unrestricted)                              32% of cells           project script
hold-buffer area by cause (lclk-to-cclk, SRAM pins, scan)  reported               project script
static IR drop per rail, SRAM at 3 mW                      3%                     sign-off
DRC and LVS                                                no error class beyond  sign-off
                                                           a stock block's
west-to-east latency without contention                    10.727 ns              testbench
throughput across ``e_data`` and ``e_io``                  64 GB/s                testbench
writes alone at the round trip bound of section 7          full rate              testbench
writes alone at a 127 ns round trip                        reported, listed miss  testbench
utilization                                                54%                    floorplan check
outline                                                    about 2:1              floorplan check
scan chains                                                one domain, about 400  floorplan check
                                                           flops each
=========================================================  =====================  ===============
