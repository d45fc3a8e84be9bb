RTL check of 3.0 without the retimed entry
==========================================

The 3.0 configuration lists the score path's read pointer and slot counter under [[retimed]]
(``u_score_path.read_pointer*``, ``u_score_path.slot*``), with the reason that the rtl check left the
read pointer bits of the netlist and the slot counter of the RTL without a partner. Synthesis keeps both
under their names and does not move them, so we ran the check again without the entry to find the cause.
The unpaired registers did not come back. The check pairs and proves both on the 3.0 layout and on the 3.0
synthesis, as it does on the 2.1 synthesis.

Runs
----

Each run is ``signoff run CONFIG --only lock,design,rtl`` with sign-off 1.6d, on a copy of
signoff/sittella_rsd_140_lp.toml without its [[retimed]] table (on signoff/sittella_rsd_140_eco.toml for
2.1). The check reads a routed database or DEF only, so each synthesized netlist was given to it as an
unplaced DEF that the router wrote on the 2.0 outline.

===========================  ===================  =======  ======================  ====================================
netlist                      RTL                  rtl      registers proved        points on random cycles
===========================  ===================  =======  ======================  ====================================
3.0 final DEF, entry listed  3.0 (release run)    PASS     7198 of 7199            u_pix_front.s2_gate
3.0 final DEF                3.0                  PASS     7198 of 7199            u_pix_front.s2_gate
3.0 synthesis                3.0                  PASS     7198 of 7199            u_pix_front.s2_gate
2.1 synthesis                2.1                  PASS     7197 of 7199            s2_gate, u_score_path.stage3_low[10]
3.0 final DEF                3.0 layout B         PASS     7197 of 7198            u_pix_front.s2_gate
===========================  ===================  =======  ======================  ====================================

The run on the released layout gave the same items as the recorded release run that had the entry::

    PASS  rtl          7 of 7 items passed, 148 s
            note: not a full proof: 1 of 24150 compare points rest on 20000 random cycles (u_pix_front.s2_gate)

Every run also proved 77 of 77 outputs, the clocks and resets of 7193 registers and 2488 macro inputs, and
found no difference in 64 random runs. The check's points.txt holds only the undecided registers above.

Names
-----

The names on both sides are the same in 2.1 and 3.0. The RTL reader takes the unpacked array as one vector
of six bits, with entry 0 in bits 5:3, and synthesis names each bit by entry and bit:

===================  ==========================  ===================================
register             RTL, as read                netlist (2.1 and 3.0)
===================  ==========================  ===================================
read pointer, even   read_pointer[5:3]           read_pointer[0][0] to [0][2]
read pointer, odd    read_pointer[2:0]           read_pointer[1][0] to [1][2]
slot counter         slot[1:0]                   slot[0], slot[1]
===================  ==========================  ===================================

The 3.0 patch leaves the pointer and sequencer statements as they are in 2.1. It adds the retire buffer's
entry gates, whose enables are decoded from the write pointers, and the finished-cell gate enabled by
``slot == 2'd3``. Neither changes the next state of the read pointer or the slot counter.

Result
------

No change of the RTL form is needed for these registers. The entry is taken out of the 3.0 configuration,
which changes no part of the released layout, and the 4.0 configuration has none.

Not settled: the run that left the registers unpaired is not kept, so its cause is unknown. It did not come
back with the released layout and sources, with the 3.0 synthesis, or with layout B's RTL against layout C.
