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
