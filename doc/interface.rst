=====================================
Cotillion-VMC interface specification
=====================================

1. Overview
===========

The cluster ``vmc_cluster`` holds ``TILES`` copies of the tile ``vmc_tile``
(8, or 6 as the only accepted alternative) and the spine logic. This document
gives what is seen at the ports and registers of both levels, fully enough to
verify from. Sizes, floorplan and clocking are in the Cotillion-VMC
specification.

Every port is synchronous to the clock given in its table. A transfer on a
valid/ready port happens at a rising edge of that clock at which valid and
ready are both high (the acceptance edge). Edge numbers below count rising
edges of ``clk``, edge 0 being the acceptance edge. A register updated at
edge n drives its output from just after edge n, so the other side samples it
at edge n+1.

2. Clocks and resets
====================

2.1 Clocks
----------

The two clocks are asynchronous to each other.

============  ==============================  ======================================
Port          Frequency                       Use
============  ==============================  ======================================
``clk``       1105.92 MHz (904.2 ps)          core, lane ports, streams, MBIST
``ring_clk``  200 MHz (5.0 ns)                register ring
============  ==============================  ======================================

In scan shift both ports carry the 200 MHz shift clock from the chip's clock
controller.

2.2 Resets
----------

Both resets are active low. At the cluster they are asynchronous inputs. Each
is synchronized at the west end of the spine by a two-flop synchronizer and
then pipelined, with the same number of register stages to every register of
its domain, so that the whole domain leaves reset at one edge. At the tile
both resets are synchronous inputs in their own domain, already synchronized
by the cluster.

The release depth is the number of rising edges of the domain's clock from
the edge at which the first synchronizer stage samples the reset high (cluster)
or the edge at which the tile samples its reset port high (tile), to the edge
from which every register of the domain runs. The following table gives the
depths and the minimum lengths.

==============  ==========  =======================  ======================  ====================
Reset           Domain      Release depth, cluster   Release depth, tile     Minimum low time
==============  ==========  =======================  ======================  ====================
``rst_n``       ``clk``     7                        2                       40 ns (8 ring_clk)
``ring_rst_n``  ring_clk    4                        2                       40 ns (8 ring_clk)
==============  ==========  =======================  ======================  ====================

At the cluster, the ``rst_n`` depth is the synchronizer (2), three spine
pipeline stages and the tile's two stages. The ``ring_rst_n`` depth is the
synchronizer (2) and the tile's two stages. The cluster's own registers take
their reset from taps of the same total depth.

The minimum low time covers the full round trip of a ring access that is
waiting in the crossing when one domain is reset: the other domain sees the
reset through its synchronizer (up to three ring_clk periods), clears its
half of the handshake at its next edge, and the cleared signal returns
through the first domain's synchronizer before that domain leaves reset.
In addition, the core side of every crossing ignores a request that was
already high when it left reset, until it has seen that request low once, so
a request that was aborted is never performed after the reset.

While a domain is in reset and until its registers run, no port of that domain
accepts a transfer: ``lane_wr_ready``, ``lane_rd_ready``, ``lane_rsp_valid``,
``lane_owned``, ``ing_tready``, ``egr_tvalid`` and the tile's ``ing_credit``,
``egr_valid`` are low (``clk`` domain), and ``ring_out_valid`` is low
(``ring_clk`` domain).

Reset assertion takes effect through the same pipeline: the ports of a
domain are low at the latest one release depth after the synchronizer's first
stage (cluster) or the tile's reset port (tile) samples the reset low.
Frames sent on ``ring_in_`` before the ring domain runs are lost, because
the ring has no ready. The host sends its first frame at least 4
``ring_clk`` cycles after the release.

A reset of one domain alone does the following.

================  ======================================================================
Reset             Effect
================  ======================================================================
``rst_n`` alone   Every ``clk`` register returns to its reset value: lane requests and
                  responses in flight and unread responses are lost, the stream engines
                  stop, beats held in the spine or a tile are lost, both buffers return to
                  the core, configuration registers and counters return to their reset
                  values, and a running MBIST is abandoned (``BIST_STATUS`` reads idle,
                  not done). SRAM contents are kept. The ring keeps running. A frame for a
                  register of a domain in reset is answered at once with status ERROR,
                  and so is a frame that reaches its station up to three ``ring_clk``
                  cycles after the domain's registers run, since the station sees the
                  release through its synchronizer. An access already waiting in the
                  crossing is answered with ERROR.
``ring_rst_n``    Every ring station returns to idle and frames on the ring are lost.
alone             The ``clk`` domain runs on. A register access that has already reached
                  the ``clk`` side completes there, and its answer is discarded.
================  ======================================================================

3. Tile ports
=============

3.1 Port list
-------------

``vmc_tile`` has the following ports. Direction is seen from the tile. Every
output is driven from a register, with at most one two-input gate or
multiplexer between (``lane_rsp_valid``, ``lane_rsp_err``, ``lane_rsp_data``
choose between the queue head and the read network's output register).
Every input is registered behind its pin, except that ``lane_wr_valid``,
``lane_rd_valid``, ``lane_rsp_ready`` and ``lane_release`` also pass a few
gates of the credit, queue and ownership logic, because their effect is
defined at the edge at which they are sampled. ``lane_release`` reaches only
the ownership register and one arming register in each stream engine.

=======================  =====  ======  ========  ===========================================
Port                     Dir    Width   Clock     Function
=======================  =====  ======  ========  ===========================================
``clk``                  in     1       --        core clock
``ring_clk``             in     1       --        ring clock
``rst_n``                in     1       clk       core reset, synchronous
``ring_rst_n``           in     1       ring_clk  ring reset, synchronous
``lane_wr_valid``        in     1       clk       write request valid
``lane_wr_ready``        out    1       clk       write request ready
``lane_wr_buf``          in     1       clk       buffer: 0 = A, 1 = B
``lane_wr_base``         in     12      clk       base sample address
``lane_wr_stride``       in     4       clk       stride exponent
``lane_wr_stage``        in     4       clk       stage exponent
``lane_wr_rev``          in     1       clk       swap the bits of each lane digit
``lane_wr_data``         in     512     clk       lane i sample at [32i+31:32i]
``lane_rd_valid``        in     1       clk       read request valid
``lane_rd_ready``        out    1       clk       read request ready (from response credits)
``lane_rd_buf``          in     1       clk       buffer
``lane_rd_base``         in     12      clk       base sample address
``lane_rd_stride``       in     4       clk       stride exponent
``lane_rd_stage``        in     4       clk       stage exponent
``lane_rd_rev``          in     1       clk       swap the bits of each lane digit
``lane_rsp_valid``       out    1       clk       read response valid
``lane_rsp_ready``       in     1       clk       read response ready
``lane_rsp_err``         out    1       clk       read was not executed, data is zero
``lane_rsp_data``        out    512     clk       lane i sample at [32i+31:32i]
``lane_release``         in     2       clk       pulse: hand buffer b to the stream engines
``lane_owned``           out    2       clk       level: buffer b is owned by the core
``ing_valid``            in     1       clk       ingress beat from the spine
``ing_data``             in     128     clk       four samples, sample m at [32m+31:32m]
``ing_last``             in     1       clk       last beat of an ingress symbol
``ing_credit``           out    1       clk       pulse: one ingress beat slot freed
``egr_valid``            out    1       clk       egress beat to the spine
``egr_data``             out    128     clk       four samples
``egr_last``             out    1       clk       last beat of the egress transfer
``egr_credit``           in     1       clk       pulse: one egress beat slot freed
``ring_in_valid``        in     1       ring_clk  ring frame in (section 5)
``ring_in_write``        in     1       ring_clk
``ring_in_hop``          in     4       ring_clk
``ring_in_addr``         in     8       ring_clk
``ring_in_data``         in     32      ring_clk
``ring_in_status``       in     2       ring_clk
``ring_out_valid``       out    1       ring_clk  ring frame out, same fields
``ring_out_write``       out    1       ring_clk
``ring_out_hop``         out    4       ring_clk
``ring_out_addr``        out    8       ring_clk
``ring_out_data``        out    32      ring_clk
``ring_out_status``      out    2       ring_clk
``bist_active``          in     1       clk       MBIST owns the SRAMs (section 6)
``bist_valid``           in     1       clk       MBIST operation valid
``bist_write``           in     1       clk       1 = write, 0 = read
``bist_addr``            in     8       clk       SRAM row
``bist_data``            in     32      clk       write data or expected read data
``bist_compare``         in     1       clk       compare the read data with ``bist_data``
``scan_in``              in     32      clk       scan chain inputs
``scan_out``             out    32      clk       scan chain outputs
``scan_en``              in     1       --        scan shift enable, clock-gate test enable
``test_mode``            in     1       --        held at 1 during scan
=======================  =====  ======  ========  ===========================================

``scan_in``, ``scan_out``, ``scan_en`` and ``test_mode`` stand in the RTL;
``scan_out`` is driven low there and the chains are stitched after placement.
``scan_en`` and ``test_mode`` are held low in functional and MBIST operation.
``scan_out`` carries chain data only in scan shift and is never sampled
outside it.

3.2 Lane requests
-----------------

A request names a buffer and a pattern (base, stride, stage, rev). Until it
is accepted, a lane request may change or be withdrawn. Lane i (0 to 15)
accesses sample address

``a_i = base ^ (p(i[1:0]) << stride) ^ (p(i[3:2]) << stage)``

where p swaps the two bits of its argument when rev is 1 and passes them when
rev is 0, and addresses are 12 bits (bits shifted beyond bit 11 are dropped).
A request is supported when stride and stage are both at most 10 and
``(stage - stride) mod 4 = 2``. The supported patterns include every radix-4
and radix-2 pass of an N-point FFT (N = 2^n, n = 7 to 12), natural order
(stride 0, stage 2), the digit-reversed order (stride n-2, stage n-4, rev 0)
and the bit-reversed order (stride n-2, stage n-4, rev 1).

A request is executed when it is supported and the core owns its buffer
(section 3.5). Otherwise it is rejected: a rejected write changes no SRAM, a
rejected read returns a response with ``lane_rsp_err`` high and zero data,
and the register ``REJECTED`` counts it. A read that is rejected and also
meets a write at the same edge (section 3.3) counts in ``REJECTED`` only.

Sample address ``a`` is stored in bank ``W * f`` at row ``a[11:4]``, where
``f = a[3:0] ^ a[7:4] ^ a[11:8]`` and W is the matrix over GF(2) with the
columns 0001, 0011, 0101 and 1111 (bank bit 0 = f0^f1^f2^f3, bit 1 = f1^f3,
bit 2 = f2^f3, bit 3 = f3). The 16 lanes of a supported request always lie
in 16 distinct banks.

3.3 Pipeline, latency and visibility
------------------------------------

A write accepted at edge 0 is written into the SRAMs at edge 3. A read
accepted at edge 0 reads the SRAMs at edge 3, and its response is driven on
``lane_rsp_valid`` and ``lane_rsp_data`` from edge 6 when no older response is
waiting (read latency ``L_rd`` = 6). Every SRAM access happens at this fixed
edge whatever the back-pressure, so the following rules never depend on
``lane_rsp_ready``.

- A read accepted at edge 1 or later after a write to the same buffer and
  address returns the written data (write-to-read distance 1).
- A read accepted at edge 0 or earlier than a write returns the old data.
- A read and a write accepted at the same edge on the same buffer: the write
  is performed (if it is executed at all), and the read returns
  ``lane_rsp_err`` with zero data and counts in ``COLLIDED``. This holds also
  when the write is rejected.
- A read and a write on different buffers at the same edge are both executed.
- Two lanes of one request never address the same sample (the hash maps them
  to 16 distinct banks).

3.4 Response channel and back-pressure
--------------------------------------

Responses are returned in request order, rejected ones included, each exactly
once. ``lane_rsp_valid`` follows valid/ready: a response stays on the port
until ``lane_rsp_ready`` is high at an edge. The core may wait for
``lane_rsp_valid`` before raising ``lane_rsp_ready``.

The tile holds a response queue of 8 entries (``L_rd`` + 2) and grants one
credit per entry. A read takes a credit at acceptance, and the credit returns
when its response is transferred. ``lane_rd_ready`` is a register: it is high
in the cycle after an edge when, counting that edge's acceptance and
transfer, at least one credit is free. It never depends on ``lane_rsp_ready``
in the same cycle. With ``lane_rsp_ready`` held high the tile accepts one
read every cycle without a stall. ``lane_wr_ready`` is high whenever the tile
is out of reset and MBIST is not active.

3.5 Buffer ownership and stream engines
---------------------------------------

Each buffer (A, B) is owned either by the core or by the stream engines.
Both are owned by the core after reset, shown by ``lane_owned[b]`` high.

- A pulse on ``lane_release[b]`` sampled at edge e while the core owns b
  hands b to the stream engines. ``lane_owned[b]`` is driven low by the
  register updated at edge e. Lane requests to b accepted at edge e or later
  are rejected. Requests accepted before edge e complete normally, and the
  stream engines see every lane write accepted before edge e. A pulse while
  the streams own b is ignored.
- At edge e each enabled engine whose configured buffer is b is armed with a
  copy of its configuration, and ``STATUS`` shows it armed from that edge.
  Configuration written later takes effect at the next release.
- An engine armed at edge e takes its first slot in the cycle after edge e+2
  at the earliest, as a lane request accepted at edge e+2 would, so its first
  SRAM access to b is at edge e+5 or later.
- When every armed engine on b has finished, b returns to the core:
  ``lane_owned[b]`` rises after the edge of the last stream SRAM access to b,
  and lane requests accepted from the next edge on are executed. If no engine
  is armed, b returns at edge e+1.

The ingress engine writes ``ING_LINES`` lines of 16 samples at the addresses
``ING_BASE + 16k`` (k = 0 to ``ING_LINES``-1, natural order), each assembled
from four ingress beats (beat j carries samples 4j to 4j+3). A beat with
``ing_last`` high completes its line early. The missing samples of that line
are written as zero. The egress engine reads ``EGR_LINES`` lines and sends
each as four beats (beat j carries lanes 4j to 4j+3), with ``egr_last`` high
on the last beat of the last line. Line k is the read request below, where n
is ``EGR_ORDER.size`` and the base is taken modulo 4096.
``ING_BASE + 16k`` is also taken modulo 4096.

====================  ======  ======  ===  ==================================
Order                 Stride  Stage   Rev  Base of line k
====================  ======  ======  ===  ==================================
natural (0)           0       2       0    ``EGR_BASE + 16k``
digit-reversed (1)    n-2     n-4     0    ``EGR_BASE ^ drev_n(16k)``
bit-reversed (2)      n-2     n-4     1    ``EGR_BASE ^ brev_n(16k)``
====================  ======  ======  ===  ==================================

``brev_n`` reverses the n low bits. ``drev_n`` reverses the order of the
radix-4 digits of the n low bits, counted from bit 0; when n is odd, the
single top bit becomes bit 0 of the result. Both leave the bits at and above
n in place, so a command of more than N/16 lines reads the following blocks
of N samples in turn, each in its reversed order. Lane i of line k is then output
sample 16k + i of the reordered sequence.

The engines use only slots that the lane port leaves free, so a lane request
is never stalled by them. The ingress engine writes a line at an edge with no
lane write accepted. The egress engine reads a line at an edge with no lane
read accepted. When both engines are armed on the same buffer, the ingress
engine starts only after the egress engine has finished, so that egress
reads the old contents. The engines stop while MBIST is active and resume
after it.

The tile takes up to 4 ingress beats. The spine keeps a credit counter for
each tile, set to 4 at reset, and sends a beat only with a credit. The tile
returns one credit on ``ing_credit`` for each beat that it has taken into a
written line. The tile keeps an egress credit counter set to 4 at reset,
sends a beat only with a credit, and regains one for each ``egr_credit``
pulse.

4. Cluster ports
================

``vmc_cluster`` has the parameter ``TILES`` (8 or 6; other values stop
elaboration). Tile t serves core t. The lane ports of tile t are the tile's
lane ports, buffered but not registered, at the bit range of tile t in the
cluster's vectors (for example ``lane_wr_data[512*t +: 512]``,
``lane_wr_valid[t]``, ``lane_wr_base[12*t +: 12]``). The read latency and
every lane rule of section 3 therefore hold at the cluster pins unchanged.

=====================  =====  ============  ========  ======================================
Port                   Dir    Width         Clock     Function
=====================  =====  ============  ========  ======================================
``clk``                in     1             --        core clock
``ring_clk``           in     1             --        ring clock
``rst_n``              in     1             async     core reset
``ring_rst_n``         in     1             async     ring reset
``lane_*``             --     TILES x tile  clk       each tile's lane port, section 3
``ing_tdata``          in     128           clk       AXI4-Stream ingress
``ing_tvalid``         in     1             clk
``ing_tready``         out    1             clk
``ing_tdest``          in     3             clk       destination tile
``ing_tlast``          in     1             clk       last beat of a symbol
``egr_tdata``          out    128           clk       AXI4-Stream egress
``egr_tvalid``         out    1             clk
``egr_tready``         in     1             clk
``egr_tdest``          out    3             clk       source tile
``egr_tlast``          out    1             clk       the tile's ``egr_last``
``ring_in_*``          in     as tile       ring_clk  ring frame from the host
``ring_out_*``         out    as tile       ring_clk  ring frame to the host
``scan_in``            in     24+32*TILES   clk       chains 0 to 23 spine, 24+32t+c tile t
``scan_out``           out    24+32*TILES   clk
``scan_en``            in     1             --
``test_mode``          in     1             --
=====================  =====  ============  ========  ======================================

Ingress: a beat with ``ing_tdest`` = t < ``TILES`` goes to tile t, and beats
for one tile arrive there in order. A beat whose ``ing_tdest`` names no tile
is accepted, dropped and counted in ``ING_DROPPED``. ``ing_tready`` is
registered and may stay low while the head beat's tile has no credit, for up
to about 1,700 cycles during an FFT, so the source must hold its beat.

Egress: the beats of one line leave together, with ``egr_tvalid`` high from
the first to the last, never interleaved with another tile's, with
``egr_tdest`` naming the tile. Lines of one tile leave in order.
The order between tiles is free. ``egr_tvalid`` and the beat fields hold
while ``egr_tready`` is low. ``egr_tdest`` and ``egr_tlast`` steer and frame
the stream at the receiver, so they are control outputs: reset to 0 and held
there until the first beat. ``egr_tdata`` is unknown until the first beat.

5. Register ring
================

5.1 Frames
----------

The ring carries one frame per ``ring_clk`` cycle. A frame has the following
fields.

===========  =====  =============================================================
Field        Width  Meaning
===========  =====  =============================================================
``valid``    1      a frame is present
``write``    1      1 = register write, 0 = register read
``hop``      4      stations still to pass before the target
``addr``     8      register word address in the target station
``data``     32     write data, or read data in a response
``status``   2      0 = REQUEST, 1 = OK, 2 = ERROR, 3 = reserved
===========  =====  =============================================================

The host sends a REQUEST with the target's hop count. A station that receives
a REQUEST with hop 0 takes it. Any other REQUEST passes with hop decreased by
one, and OK or ERROR frames pass unchanged. Every station delays a frame by
one ``ring_clk`` cycle. A taken request is answered by the same station with
the frame's fields, ``data`` replaced by the read data (unchanged for a
write) and ``status`` OK, or ERROR for an unknown address, a write to a
read-only register, or a target domain in reset. An ERROR answer carries the
request's data unchanged. A REQUEST that returns to the host with status
REQUEST named no station.

Only one frame may be outstanding on the ring: the host sends the next frame
after the previous one has returned on ``ring_out_``. A frame that passes a
station in the cycle in which that station's answer is ready goes first, and
the answer waits one cycle. A REQUEST that reaches a busy station with hop 0
is returned at once with status ERROR.

5.2 Stations and hop counts
---------------------------

The ring enters at the cluster station, visits the north row from west to
east (tiles 0 to TILES/2-1), then the south row from east to west, and leaves
on ``ring_out_``.

The hop count of each station is given in the following table. Tile t of the
south row stands below tile t - TILES/2, so tile TILES/2 is at the west end.

==========  ==================  ==================
Hop         Station, TILES = 8  Station, TILES = 6
==========  ==================  ==================
0           cluster             cluster
1           tile 0              tile 0
2           tile 1              tile 1
3           tile 2              tile 2
4           tile 3              tile 5
5           tile 7              tile 4
6           tile 6              tile 3
7           tile 5              --
8           tile 4              --
==========  ==================  ==================

A frame takes ``TILES`` + 2 ring cycles around the ring, from the ``ring_clk``
edge that samples it on ``ring_in_`` to the edge at which the host samples it
on ``ring_out_``, plus the target's access time. An answer given at once adds
none.

5.3 Tile registers
------------------

Tile registers are 32 bits, in the ``clk`` domain, reached through the tile
station's crossing. Unlisted addresses answer ERROR. Bits not listed read 0
and ignore writes.

======  ==============  ======  ==============  ===========================================
Addr    Name            Access  Reset           Fields
======  ==============  ======  ==============  ===========================================
0x00    ``ID``          R       0x564D4301      constant
0x01    ``CONTROL``     RW      0x0             bit 0 ingress enable, bit 1 egress enable
0x02    ``ING_BUFFER``  RW      0x0             bit 0 buffer
0x03    ``ING_BASE``    RW      0x0             bits 11:0 base (bits 3:0 ignored)
0x04    ``ING_LINES``   RW      0x0             bits 8:0 lines (0 to 256; 0 disarms;
                                                257 to 511 act as 256)
0x05    ``EGR_BUFFER``  RW      0x0             bit 0 buffer
0x06    ``EGR_BASE``    RW      0x0             bits 11:0 base
0x07    ``EGR_LINES``   RW      0x0             bits 8:0 lines (0 to 256; 0 disarms;
                                                257 to 511 act as 256)
0x08    ``EGR_ORDER``   RW      0xC0            bits 1:0 order, bits 7:4 size n (7 to 12)
0x10    ``STATUS``      R       0x3             bit 1:0 ``lane_owned``, bit 2 ingress
                                                armed, bit 3 egress armed, bit 4
                                                ``bist_active``
0x11    ``REJECTED``    RW      0x0             rejected lane requests; a write clears
0x12    ``COLLIDED``    RW      0x0             same-edge collisions; a write clears
0x13    ``ING_COUNT``   R       0x0             ingress lines written
0x14    ``EGR_COUNT``   R       0x0             egress lines read
0x20    ``BIST_FAIL``   R       0x0             bit 2b+u: SRAM of bank b, buffer u failed
======  ==============  ======  ==============  ===========================================

Registers read back as written, including values of ``EGR_ORDER`` that
the egress engine treats as natural order, except that ``ING_BASE`` bits 3:0
read 0.
Counters are 16 bits and saturate at 0xFFFF. ``ING_COUNT`` and ``EGR_COUNT``
wrap. An engine is enabled when its ``CONTROL`` bit is set and its line count
is not zero. ``EGR_ORDER`` sizes outside 7 to 12 and order 3 read as
natural order.

5.4 Cluster registers
---------------------

The cluster station (hop 0) holds the MBIST controller and spine counters.
Its registers, ``ID`` included, are in the ``clk`` domain behind the
station's crossing, like a tile's.

======  ================  ======  ======  ========================================
Addr    Name              Access  Reset   Fields
======  ================  ======  ======  ========================================
0x00    ``ID``            R       --      0x564D4300 + ``TILES``
0x01    ``BIST_CONTROL``  W       --      writing bit 0 = 1 starts MBIST if idle;
                                          a read returns 0
0x02    ``BIST_STATUS``   R       0x0     bit 0 running, bit 1 done (cleared when
                                          a run starts)
0x03    ``BIST_CYCLES``   R       0x0     clk cycles of the last run
0x04    ``ING_DROPPED``   RW      0x0     beats with no tile, 16 bits, saturating
                                          at 0xFFFF; a write clears
======  ================  ======  ======  ========================================

6. MBIST
========

Writing ``BIST_CONTROL`` bit 0 starts a run when none is running. The
controller raises ``bist_active`` to every tile, which lowers
``lane_wr_ready`` and ``lane_rd_ready`` and pauses the stream engines. Lane
requests accepted before ``bist_active`` reached the tile complete normally,
and their responses are delivered as usual. The controller waits a fixed 16
cycles for the SRAM-side stages to drain, then runs March C- on every SRAM of
every tile in parallel, once with the solid background (0x00000000 and
0xFFFFFFFF) and once with the checkerboard (0x55555555 and 0xAAAAAAAA):

``up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)``

Each operation takes one cycle, so a background takes 2,560 cycles and the
run about 5,150 cycles. The controller then waits for the last compares,
lowers ``bist_active`` and sets done. ``BIST_CYCLES`` holds the cycles from
the start write's arrival in the ``clk`` domain to done.

Each SRAM has a sticky fail flag, cleared when ``bist_active`` rises and set
when a compared read differs from ``bist_data``. The flags of a tile read in
``BIST_FAIL``. After a run every SRAM word holds 0x55555555, and buffer
ownership and configuration are unchanged. On the tile port, the command is
registered at the boundary and again on its way to each slice row, and the
expected data travels with it, so the tile may be at any distance from the
controller.

7. Requests that meet
=====================

The following table gives the outcome wherever requests meet on one address
or resource.

================================================  ==========================================
Case                                              Outcome
================================================  ==========================================
Lane read and write, same buffer, same edge       write executed (if allowed), read ERR
Lane read and write, different buffers            both executed
Lane write then read, 1 or more edges later       read returns the new data
Lane request to a stream-owned buffer             rejected
Lane request with an unsupported pattern          rejected
Ingress and egress on one buffer                  ingress waits for egress to finish
Ingress or egress against lane traffic            engines use only free slots
``lane_rsp_ready`` low                            responses wait in order, ``lane_rd_ready``
                                                  falls when the 8 credits are used
``ing_tready`` low (head beat's tile full)        the source holds its beat
``egr_tready`` low                                egress beats wait, tiles stall on credits
Ring frame for a domain in reset                  answered ERROR at once
Ring access waiting when its domain resets        answered ERROR, never performed later
Second frame at a busy station, hop 0             returned ERROR at once
MBIST start with lane traffic in flight           accepted requests complete, new ones wait
MBIST start while MBIST runs                      ignored
``lane_release`` while streams own the buffer     ignored
================================================  ==========================================

8. SRAM instances
=================

Each tile holds 32 ``fakeram7_256x32`` macros, two in each bank slice. Bank
b holds sample addresses whose hash gives b, at row ``a[11:4]``. The macro
instances have the following hierarchical names, which the MBIST fail flags,
the floorplan scripts and the fault-injection runs of the testbenches use.

=====================  ==========================================================
Level                  Instance of the SRAM of bank b, buffer A (u = 0) or B (u = 1)
=====================  ==========================================================
``vmc_tile``           ``gen_bank[b].u_bank.u_sram_a.u_macro``, ``...u_sram_b.u_macro``
``vmc_cluster``        ``gen_tile[t].u_tile.`` followed by the tile's name
=====================  ==========================================================

The fail flag of that SRAM is bit 2b + u of the tile's ``BIST_FAIL``. The word
at row r of a macro holds sample r*16 + k of its buffer, where k is the only
value with ``hash(r*16 + k) = b``.
