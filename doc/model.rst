=====================================
Cotillion-VMC reference model
=====================================

1. Bank hash and networks
=========================

The model in ``model/`` computes what the tile's address generation and
butterfly networks must do for every request. It is written in Python 3.11
with numpy, and every function accepts either integers or numpy arrays, so
the same code serves as the scalar reference and as the exhaustive proof.
The following table lists its files.

=============================  ==================================================
File                           Contents
=============================  ==================================================
``model/vmc_hash.py``          lane addresses, supported rule, bank hash, per-bank row and lane index
``model/vmc_network.py``       switch numbering, control word, data routing, control masks
``model/prove_networks.py``    exhaustive proof over all supported requests
``model/make_vectors.py``      request vectors for the RTL check
``model/vmc_model_check.sv``   RTL check harness
``model/check_rtl.py``         builds and runs the harness
``model/Makefile.inc``         ``model`` and ``model-rtl`` targets
=============================  ==================================================

The hash, the supported rule and the pipeline are specified in the
Cotillion-VMC specification. The model adds the two results below, which the
RTL implements.

1.1 Per-bank row
----------------

Bank b holds the lane whose fold offset is ``v = W^-1*b ^ f(base)``. W is its
own inverse. For a supported request, v carries the lane's two bit pairs,
already reversed when ``rev`` is 1, at the fold positions of ``stride`` and
``stage``. The bank's address is therefore
``base ^ ({v, v, v} & ((3 << stride) | (3 << stage)))`` and its row is bits
11 to 4 of it, so the row needs neither the lane index nor ``rev``. The lane
index is v rotated right by ``stride mod 4``, with each bit pair swapped when
``rev`` is 1.

1.2 Control word
----------------

Stage k of a network exchanges position bit k and has 8 two-input switches.
Switch s of stage k joins the two positions whose other three bits, read in
ascending order with bit k left out, equal s. Control bit ``8*k + s`` set
means that the two words cross. The following table gives the switches of
each stage.

=====  ===========  ==================================
Stage  Control      Switch s joins positions
=====  ===========  ==================================
0      ``[7:0]``    2s and 2s+1
1      ``[15:8]``   ``s[2:1], 0, s[0]`` and ``s[2:1], 1, s[0]``
2      ``[23:16]``  ``s[2], 0, s[1:0]`` and ``s[2], 1, s[1:0]``
3      ``[31:24]``  s and s+8
=====  ===========  ==================================

The write network (lanes to banks) applies stages 0, 1, 2 and 3 in that
order. The read network (banks to lanes) applies stages 3, 2, 1 and 0 with
the same control word, so for one request it performs exactly the inverse
permutation. In a butterfly each word has one path, so the destination map
fixes every switch. The model derives the controls by tracing these paths for
the 128 values of (``stride mod 4``, ``rev``, ``f(base)``).

Every control bit turns out to be an affine function of its switch index and
of the fold. For each (``stride mod 4``, ``rev``) case and stage there is a
switch mask and a fold mask such that bit ``8*k + s`` is the parity of
``s & switch_mask ^ fold & fold_mask``, with no constant term. Stage 0 has
masks 111 and 1111 in every case. ``python3 model/vmc_network.py`` prints the
table, which ``vmc_net_ctrl`` holds.

2. Proof
========

``model/prove_networks.py`` checks all 245,760 supported requests (30 stride
and stage pairs, both values of ``rev``, 4096 bases). For each request it
checks that the 16 lanes hit 16 distinct banks, that each bank's generated
row and lane index agree with the lane addresses, that the write network
delivers lane i's word to bank ``bank(a_i)``, and that the read network
delivers that bank's word back to lane i. It also checks the control masks
against the traced controls for all 128 cases. It exits with a non-zero
status on any failure.

Two broken variants show that the checks can fail. With ``--wrong-order`` the
read network exchanges bank bit 0 first, and its controls are traced for that
order. With ``--wrong-hash`` the bank matrix is the identity. The following
table gives the measured results, each run taking about 3 s.

==================  =========================  ==================================
Run                 Failing requests           Failing cases
==================  =========================  ==================================
proof               0 of 245,760               none
``--wrong-order``   208,896 of 245,760         all but ``stride mod 4 = 0, rev = 0``
``--wrong-hash``    208,896 of 245,760         all but ``stride mod 4 = 0, rev = 0``
==================  =========================  ==================================

In the wrong read order every failing request is blocked, that is, two words
need the same switch output, so no control setting can route it.

3. RTL check
============

``model/check_rtl.py`` writes 15,872 request vectors with
``model/make_vectors.py`` into ``build/model/``: every supported stride and
stage pair with both values of ``rev`` and 256 bases (all 16 folds among
them), and 512 unsupported requests. It then builds
``model/vmc_model_check.sv`` with Verilator, or with Icarus when given
``--simulator icarus``. The harness drives 16 ``vmc_bank_agen`` instances,
``vmc_net_ctrl`` and both ``vmc_bfly_net`` variants with one request a cycle,
and compares the rows, lane indices and controls in the same cycle and both
networks' outputs two edges later. Each network word carries a tag of its
request and position, so a misrouted word is always seen. Unsupported
requests are included because the address generation and the controls are
defined for every input, and the model gives their values.

The following commands run the proof and the check.

.. code-block:: sh

   make model
   make model-rtl
   python3 model/check_rtl.py --vectors FILE --simulator icarus

4. Transaction model
====================

``model/vmc_tile_model.py`` models one ``vmc_tile`` at its ports, cycle by
cycle. Each call of ``Tile.step`` is one rising edge of ``clk``: it takes the
inputs sampled at that edge and returns the registered outputs driven after
it. A lane request is a bundle of buffer, base, stride, stage, rev and 16
lane words. Each buffer is held as 16 banks of 256 rows. Write data passes
the write network of section 1 into the banks at the row that each bank
generates, and read data returns through the mirrored read network, so every
word of the model passes the proven hash and networks. Register accesses
pass a crossing of fixed depth into the ``clk`` domain. A small MBIST
controller drives the ``bist_*`` ports with March C- on both backgrounds.

4.1 Modelled behaviour
----------------------

The following table lists what the model covers, against the rules of the
Cotillion-VMC interface specification.

==============================  ==================================================================
Item                            Modelled as
==============================  ==================================================================
Acceptance                      valid at the edge and the ready register driven before it
Supported rule, rejection       rejected write changes no SRAM, rejected read answers ERR, zero
Ownership                       release at edge e rejects requests from e, ignored while released;
                                ``lane_owned`` rises at the edge of the last stream SRAM access
SRAM edge                       every lane and stream access at edge 3 after its slot
Same-edge collision             write performed if executed, read ERR and ``COLLIDED``, also when
                                the write is rejected
Latency, visibility             response from edge 6; write-to-read distance 1
Response queue                  8 entries, credit at acceptance, registered ``lane_rd_ready``,
                                in order, each response once
Registers                       map, reset values, masks, read-only and unlisted addresses ERROR,
                                saturating and clearing counters
Ingress                         4-beat store, lines at ``ING_BASE + 16k``, ``ing_last`` with zero
                                fill, one ``ing_credit`` pulse a beat, free write slots only
Egress                          natural, digit- and bit-reversed lines, free read slots only,
                                4 credits, ``egr_last`` on the last beat
Engines on one buffer           ingress waits until egress has read its last line
MBIST                           drain, March C- on all 32 SRAMs, sticky fail flags, stuck bits,
                                engines paused, lane readies low
Resets                          both outcomes of the reset table, tile release depth 2
==============================  ==================================================================

4.2 Left out
------------

The following table lists what the model leaves out or simplifies.

==============================  ==================================================================
Item                            Treatment
==============================  ==================================================================
Stream slot timing              first free slot; the RTL may take a later one
Credit round trips              ``ing_credit`` pulses from the edge a line is written;
                                ``egr_credit`` counted at its edge; spine latency not modelled
Egress line store               two lines between SRAM read and last beat, an assumed depth
Beat cycles                     one egress beat an edge when a credit is held
Ring                            frames, hop counts, station passing and ``ring_clk`` edges not
                                modelled; a register access is posted, performed 2 ``clk`` edges
                                later and answered 2 edges after that
``ring_rst_n`` release depth    not modelled; the ring runs again when its reset is lowered
MBIST command latency           2 edges from the port to the SRAM, an assumed depth;
                                ``BIST_CYCLES`` and the cluster registers not modelled
Cluster                         spine, AXI4-Stream ports, ``ING_DROPPED`` and ``rst_n`` release
                                depth 7 are outside the tile model
Scan                            ``scan_*`` and ``test_mode`` not modelled
==============================  ==================================================================

4.3 Choices
-----------

Where the interface specification leaves a point open, the model takes the
choice given in the following table.

==================================  ==============================================================
Point                               Choice
==================================  ==============================================================
Read both rejected and collided     counts in ``REJECTED`` only, once
Return with no engine armed         ``lane_owned`` rises at edge e+1, requests executed from e+2
Release while an engine is armed    the release arms only idle engines; an engine still armed on
                                    the other buffer is not armed again
Engine finished                     at its last SRAM access; egress beats may still be leaving
``ing_last``                        ends a line only; the engine still writes ``ING_LINES`` lines
Beats while no line can be written  held in the 4-beat store
Line counts above 256               act as 256
``ING_BASE`` bits 3:0               read 0; the engine ignores them
Invalid ``EGR_ORDER`` fields        stored and read back; the engine reads natural order
Rejected read latency               answered at edge 6 like an executed read
``bist_active``                     lane readies low from the edge at which it is sampled
Engines during MBIST                no new SRAM access; beats already read still leave
==================================  ==============================================================

4.4 FFT traffic
---------------

``model/fft_traffic.py`` writes an N-point FFT (N = 2^n, n = 7 to 12) as
lane requests. Pass p reads buffer p mod 2 and writes the other buffer at the
same addresses. Radix-4 passes run from stride n-2 down in steps of 2, with
stage stride+2 where it fits in n bits and stride-2 otherwise. For odd n a
last radix-2 pass uses stride 0 and stage 2, eight butterflies a request.
Each pass has N/16 requests, and every request is supported.

The schedule issues one read a cycle. The response shown from edge r+6 is
taken at edge r+7, the butterfly takes one compute cycle, and the write is
accepted at edge r+8. The next pass starts when its last write is readable,
one edge after acceptance. A pass therefore takes N/16 + 6 + 1 + 1 cycles,
and the same schedule at the limits (read latency 7, write-to-read 5) gives
the limit of 1,614 cycles. The following table gives the counts.

=======  ======  ========  ==================  =================
Points   Passes  Requests  Cycles              Limit
                 a pass    (latency 6, W 1)    (latency 7, W 5)
=======  ======  ========  ==================  =================
128      4       8         64                  84
256      4       16        96                  116
512      5       32        200                 225
1024     5       64        360                 385
2048     6       128       816                 846
4096     6       256       1,584               1,614
=======  ======  ========  ==================  =================

Run on the tile model, the 4096-point schedule takes 1,584 cycles from the
first read to the last write being readable, with no stall. The butterflies
work on 16-bit I/Q words with twiddles and a scale of 1/radix a pass. The
model's result equals a direct computation of the same passes, and read out
by the egress engine in digit-reversed order it matches the DFT over N
within 4 LSB.

4.5 Self-test
-------------

``model/test_tile_model.py`` runs 20 directed cases against the model and
ends with a line ``N passed, N failed``. It exits non-zero on any failure,
including a case that crashes. With ``--broken collision`` it runs against a
variant, defined in the test alone, in which the read wins a same-edge
collision. The following table gives the measured results.

========================================  ===============  ======
Run                                       Result           Time
========================================  ===============  ======
self-test                                 20 passed        4 s
``--broken collision``                    18 passed,       4 s
                                          2 failed
``fft_traffic.py``                        PASS             2 s
========================================  ===============  ======

In the broken run the cases ``collision_write_wins`` and
``collision_with_rejected_write`` fail. The following commands run the
model checks.

.. code-block:: sh

   python3 model/test_tile_model.py
   python3 model/test_tile_model.py --broken collision
   python3 model/fft_traffic.py
