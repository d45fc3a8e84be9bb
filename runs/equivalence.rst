Equivalence
===========

The color gate of the pixel front end registers s2_gate from s1_gate, which compares two 8 x 10 bit products
(the red and blue thresholds of the frame's settings set times s1_sum) with s1_red and s1_blue shifted up by
8 bits. Sign-off's rtl check proves 24,068 of the 24,069 compare points of the synthesized netlist and leaves
this one to random simulation. We looked for the reason, and we also made the placed-netlist equivalence check
show a difference on a broken netlist for the first time.

The undecided point
-------------------

``signoff run signoff/sittella_rsd.toml --only rtl`` on the synthesized netlist of the frozen RTL (32,316
cells) passed in 123 s with this note::

    PASS  rtl          7 of 7 items passed, 123 s
            note: not a full proof: 1 of 24069 compare points rest on 20000 random cycles (u_pix_front.s2_gate)

The check's folder lists the point as ``undecided registers u_pix_front.s2_gate``. Its ABC step runs
``&fraig -x -C 3000; &sat -a -z -C 3000`` on a miter of 7,368 inputs, 6,598 outputs and 6,543 AND nodes. That
leaves one output of 2,664 AND nodes over 73 inputs.

Cause
~~~~~

The cause is the arithmetic. Synthesis built each product from radix-4 partial products and took the compare
into the same adder tree, so the netlist never forms a product bit. The RTL reference holds two array multipliers and
two separate compares. No internal node pairs up between the two sides, so fraiging has nothing to merge and
SAT has to prove both products and compares in one call.

We cut the cone out of both designs with Yosys (``flatten``, then the combinational input cone of the
register's data net) and checked what it is not:

- No register was merged, moved or inverted. The flop keeps its name, and both cones depend on the same 59
  register bits: bits 53 to 38 of both settings sets, the frame bit of s1_tag, s1_sum, s1_red and s1_blue.
- No x and no constant is involved. The RTL cone holds two 63-bit selects, two 18-bit multipliers, two
  compares and an OR, with no x. In the netlist it is 759 cells (115 o21ai, 103 nor2, 101 a22oi, 71 a21oi,
  100 xor2 and xnor2, among others), with no tie cell.
- On 4,096 random input vectors the netlist cone matches the RTL at its output. Of the RTL's internal
  signals only the 16 selected threshold bits, the two compares and the output appear as a node of the
  netlist. None of the 36 product bits does. Sixteen a22oi cells form the settings select, and the
  others select bits of s1_sum for the partial products.

With larger limits on the same miter, only a much longer solver run decides it:

==============================================  =============  =================  =======
miter                                           engine         conflicts          time
==============================================  =============  =================  =======
sign-off's remaining output                     ``&sat``       300,000            17.8 s, undecided
sign-off's remaining output                     ``iprove``     2,759,877          275 s, proved
our cone, RTL multipliers as arrays             ``&sat``       3,000              0.1 s, undecided
our cone, RTL multipliers as arrays             ``&sat``       1,000,000          79 s, undecided
our cone, RTL multipliers as arrays             ``iprove``     3,345,046          360 s, proved
our cone, RTL multipliers radix-4 (``booth``)   ``iprove``     5,243,689          712 s, proved
==============================================  =============  =================  =======

Rewriting the reference in radix-4 does not help, because the netlist's tree still differs.

The equivalence checker also proved the same synthesized netlist equal to the RTL in 52 s on four threads.
We ran the job of ``make placed-equivalence`` on a copy with the eight tied scan outputs removed, and it
compares 2,700 points at the outputs and SRAM pins. s2_gate reaches both, through the gate bit that is
written to the line buffer.

Changes tried
~~~~~~~~~~~~~

We synthesized the frozen RTL again with two changes and ran the cone's miter at sign-off's limit of 3,000
conflicts. The figures are synthesis's own, from its layout estimate.

===============================================  ======  ============  =====================  ===============
synthesis                                        cells   clock margin  product bits in cone   3,000 conflicts
===============================================  ======  ============  =====================  ===============
script as committed                              32,335  0.09 ns       none of 36             undecided
option that leaves out hard rewrites             32,368  0.03 ns       none of 36             undecided
``(* keep *)`` on red_product and blue_product   32,458  0.01 ns       bits 17 to 8 of both   undecided
===============================================  ======  ============  =====================  ===============

The option is named in the tools notes (section Synthesis). Keeping the products gives the miter 20 product
bits to pair, but each pair is again a radix-4 against an array multiplier, and the point stays undecided.
Synthesis documents no way to choose the form of a product. We therefore propose no change to the RTL or the
synthesis script. The point rests on sign-off's random cycles and is proved by the equivalence checker and by
the runs above.

Placed-netlist equivalence on broken copies
-------------------------------------------

``make placed-equivalence`` had never reported a difference. On a copy with one and2 cell turned into
an or2 it gave no answer. We tried three more broken copies of a placed netlist from before the RTL freeze
(37,058 cells) with the same job on four threads:

=============================================================  ==================  =====  =======
broken copy                                                    verdict             exit   time
=============================================================  ==================  =====  =======
bits 0 and 1 of m_axis_cand_tdata swapped at the port buffers  no answer           2      341 s
an inverter before the data pin of u_axil_regs.arready         not equivalent      1      5 s
bits 8 and 9 of s_axil_rdata swapped at the port buffers       not equivalent      1      5 s
=============================================================  ==================  =====  =======

The tools notes keep the verdict lines. The checker starts from unknown register values and reports a
difference only with a run that shows it. Candidate data move only after a frame of pixels, and it found no
such run. A read of the ID register, which holds 1 in bit 8 and 0 in bit 9, shows the swap in the sixth
frame of its run, and arready differs in the second.

``make placed-equivalence-fault`` builds the last copy with ``tests/faults/netlist/swap_output_bits.py`` from
the netlist and reference that ``make placed-equivalence`` left in build/flow/equivalence/in, and runs the job
in build/netcheck/equivalence_fault. It passes only on exit 1 with the non-equivalent verdict in the checker's
report. A proof, no answer or a missing report fails. ``make placed-equivalence`` still passes only on exit 0.

We then ran ``make placed-equivalence`` on the placement of the frozen RTL (38,036 cells, inputs unchanged, so
only the netlist was written) and the fault target on its netlist:

=============================================  =====================  ======================================
run                                            placed netlist         result
=============================================  =====================  ======================================
``make placed-equivalence``                    frozen RTL             passed: equivalent, exit 0, 57 s
``make placed-equivalence-fault``              frozen RTL             passed: not equivalent, exit 1, 7 s
``make placed-equivalence-fault``              before the freeze      passed: not equivalent, exit 1, 5 s
the same with the m_axis_cand_tdata swap       before the freeze      failed: no answer, exit 2, 341 s
the verdict test alone, unbroken netlist       before the freeze      failed: equivalent, exit 0
=============================================  =====================  ======================================

The m_axis_cand_tdata copy was made by the same target with
``EQUIVALENCE_FAULT_ARGS="--port m_axis_cand_tdata --first 0 --second 1"``.

Not checked
-----------

- The m_axis_cand_tdata and arready copies were made only from the netlist from before the freeze.
- The two synthesis changes were not laid out, so their margins are synthesis's estimate only.
- A second synthesis run with unchanged inputs gave 32,335 cells, against the 32,316 of the flow's netlist.
  We did not find out why. The s2_gate point stays undecided at 3,000 conflicts in both.
- The and2 to or2 copy was not run again.
- Every run of the fault target had its folder set under build/equivwork, so the default folder
  build/netcheck/equivalence_fault was not used.
