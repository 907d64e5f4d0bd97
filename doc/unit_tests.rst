Unit tests of the packer and unpacker
=====================================

The packer and the unpacker each have a self-checking testbench that drives the module alone through its ports
and compares every output with an expectation built in the bench from the rules of the Coder datapath reference
(sections Packer and Unpacker) and of the Interface specification (section Frame). The benches read nothing inside
the module. Each prints ``BENCH PASS`` or ``BENCH FAIL`` at the end and reports every failed check with
``$error``, naming the test, the cycle and the symptom. A watchdog ends a run that stops making transfers.

================  ==========================  ===============  ==================
Bench             File                        Top              File list
================  ==========================  ===============  ==================
packer            tb/unit/sre_packer_tb.sv    sre_packer_tb    tb/unit/packer.f
unpacker          tb/unit/sre_unpacker_tb.sv  sre_unpacker_tb  tb/unit/unpacker.f
frame model test  tb/sre_model_test.sv        sre_model_test   tb/model_test.f
partition         tb/sre_part_tb.sv           sre_part_tb      tb/unit/part.f
================  ==========================  ===============  ==================

The partition bench belongs to the verification of sre_part and is described in the Verification document
(section Testbench). It runs here without a plusarg, which gives its runs first_flag and reset one after the
other.

Packer bench
------------

The expected stream is the bytes of every group taken (grp_valid and grp_ready), in order, with zero bytes after
a group with grp_end up to the next word boundary. Every word taken (out_valid and out_ready) must equal the next
16 bytes of that stream, and out_last must be set on exactly the word that ends the padding. A word taken with
nothing left to expect is a duplicate, and bytes still expected when the bench drains are lost. In every cycle
the bench also checks that out_word_done equals out_valid and out_ready, that no control output is unknown, and
that a word offered and not taken is still offered, unchanged, in the next cycle.

===========================  ======================================================================================
Test                         Cases
===========================  ======================================================================================
latency                      a 16-byte group into an empty packer gives out_valid exactly 3 cycles after its transfer
held counts                  every held count 0 to 47 with every group length 0 to 22, the group without grp_end
                             (then a 4-byte end group) and with grp_end (lengths 1 to 22), each with out_ready high,
                             toggling and high one cycle in eight
3-byte groups                five 3-byte groups and an 18-byte group, eight times from each start byte 0 to 15,
                             out_ready toggling
group rate                   500 groups of 0 to 10 bytes with out_ready high must be taken in 500 cycles
18-byte rate                 900 groups of 18 bytes give 1,013 words, the last at most 1,021 cycles after the first
                             group
random groups                1,500 groups at each out_ready pattern and 6,000 with the pattern changing every 200
                             groups, lengths 0 to 22 (one in six of 18 bytes, one in six
                             of 3 or 4), grp_end on about one group in 12 to
                             24, and gaps of up to three cycles
===========================  ======================================================================================

For a held count of 16 or more, out_ready is held low while the held bytes are given and for three cycles after
the group under test is taken. The group therefore reaches the fit test with the held words still in the
assembly register, and a group that does not fit waits until out_ready is released.

Unpacker bench
--------------

Each case is one frame: a frame_start pulse, the frame words, and in_end from a set number of cycles (0 to 3)
after the cycle that follows the last transfer, until the next frame_start. The expected tokens are found by
walking the frame bytes from byte 0 with the rules of the Coder datapath reference (section Unpacker): a nonzero
mask gives a data token of 2 plus its popcount bytes, a zero mask a run or end token of 4 bytes, and bytes that
hold only part of a token give a fault token. Every token taken must match the next expected one in its kind, its
mask and compacted bytes (data) or its count (run). pad_err is expected after nonzero padding or a further word,
and is an error in every other frame.

The bench also checks in every cycle that in_ready is low in the frame_start cycle, that in_ready does not change
when in_valid changes within a cycle that offers a word, that in_ready stays high once the end or fault token is offered, that
pad_err is clear in the cycle after frame_start, that no token is offered beyond those expected, and that a token
offered and not taken is still offered, unchanged, in the next cycle.

===========================  ======================================================================================
Test                         Cases
===========================  ======================================================================================
offsets                      at every byte offset 0 to 15 of a word, a data token of every length 3 to 18 and a run
                             token, each followed by a random token and the end token
end token                    the end token at every offset with zero padding, and once with each padding byte
                             nonzero (pad_err)
further word                 after the end token's word one to three further words, zero or random, given at once
                             and given only after every token has been taken (pad_err, no token)
truncated                    frames that end after 0 to n-1 bytes of a data token of length n (3 to 18), of a run
                             token and of the end token, so that the cut token starts at every offset; an empty
                             frame; and in about one case in three two words after in_end, which must be dropped
                             without pad_err
token rate                   200 data tokens of 3 and 4 bytes with tok_ready high come out one a cycle
random frames                400 frames of up to 60 random tokens, some with a further word, some cut inside a token,
                             some without an end token, with random tok_ready patterns and in_valid gaps
===========================  ======================================================================================

The first four tests are run with tok_ready high, toggling, high one cycle in eight, and random, and the offsets
and truncated tests once more with tok_ready random and in_valid low in about half the cycles, so that tokens are
also cut from a window that is only partly filled. Run counts are 1,
65535 and random values in 1 to 511 and 1 to 65535.

Running
-------

``make units`` runs the frame model test and the three benches in the simulator and in Verilator (built with four
jobs) and prints one line for each run. A run passes only when it exits with 0 and prints its pass line and no
failure line. A run that does not build, times out (``UNITS_TIMEOUT``, 300 s) or prints no verdict fails, and the
target then fails. ``UNITS_SEED`` (default 1) sets the seed of both simulators. Logs and builds are written to
build/units/.

Result of ``make units`` with seed 1 on RTL commit b657135 (the last change of sre_packer and sre_unpacker):

==========  =======================  ==========  ==========  ==================================================
Run         Simulator                Verilator   Result      Size (simulator run)
==========  =======================  ==========  ==========  ==================================================
model       0.1 s                    0.1 s       pass        \-
packer      0.3 s                    0.9 s       pass        49,045 groups in 187,192 cycles
unpacker    0.2 s                    0.6 s       pass        3,862 frames, 23,602 tokens in 141,806 cycles
==========  =======================  ==========  ==========  ==================================================

The times are those of the runs alone. Each Verilator build takes about 15 s more. Seeds 2 and 3 also passed in
both simulators. The partition bench of commit 3e161df passed on the RTL of 793af8b with seed 1 in 0.6 s in the
simulator and 0.1 s in Verilator, with both of its runs, and the other six runs of that ``make units`` passed as
well.

Checks seen to fail
-------------------

Mutated copies of the RTL and of the benches were placed in build/units/ (not committed) and run in the
simulator with seed 1. Every mutant but one made the bench print ``BENCH FAIL`` and exit with 1:

======================================================  ========  ===============================================
Mutant                                                  Bench     First failure
======================================================  ========  ===============================================
fit test against 49 bytes instead of 48                 packer    word changed before it was taken
next place after grp_end not moved to the boundary      packer    1 words and 0 bytes never came out
out_valid at 15 bytes held                              packer    word 33 differs in byte 15
out_last from any slot's flag                           packer    word 27 has out_last 1, expected 0
rotation window cut to 36 bytes                         packer    fails (held counts)
rotation window cut to 37 bytes                         packer    passes, position 37 is never written
bench expects out_last on every word of an end group    packer    word 27 has out_last 0, expected 1
fault without waiting for the input register            unpacker  token 3 is fault, expected data
nonzero padding does not set pad_err                    unpacker  pad_err not set (end token)
a further word does not set pad_err                     unpacker  pad_err not set (further word)
in_ready high in the frame_start cycle                  unpacker  in_ready high in the frame_start cycle
in_ready also high whenever in_valid is high            unpacker  in_ready follows in_valid
run count taken from bytes 2 and 1                      unpacker  token 4 is run 5888, expected run 24599
token queue allowed a third entry                       unpacker  data token where the end token was expected
bench takes a run of 1 for the end token                unpacker  token 2 is end, expected run 0
======================================================  ========  ===============================================

The packer mutant with the 49-byte fit test and the unpacker mutant that does not wait for the input register
also failed in Verilator. ``make units`` with the packer's file list pointed at the 49-byte mutant printed a
FAIL line for both packer runs and exited with an error.

Not covered
-----------

- The benches run the RTL only. Netlists of synthesis or of the layout were not simulated.
- The packer bench keeps grp_bytes zero at and above grp_len and never gives grp_end with grp_len 0, which the
  interface forbids. What the packer does with such a group is not checked.
- Cycle counts are checked only for the first word of an idle packer, the rate of small and of 18-byte groups, and
  the token rate of short tokens. Other latencies are not checked against their earliest cycle.
- The unpacker bench gives nonzero bytes for every bit of a data token's mask. The decoder's errors, and the
  frame errors found from the trailer, belong to the unpacker with decoder and the partition, and are not tested
  here.
- ``make units`` starts both benches from reset. Random start states were run once by hand with seeds 1 to 3,
  in the simulator with random two-state values in the module and in Verilator with ``--x-initial unique``,
  ``--x-assign unique`` and ``+verilator+rand+reset+2``, and all twelve runs passed.
- The encoder, the CRC unit and the decoder have no bench of their own here.
