Queue depth from the trial synthesis
====================================

The vote queue depth Q is the parameter that moves the area most. We synthesized the full design at five depths with the project's synthesis script (slow corner, registers kept, scan flops not yet swapped in) and counted cells with the synthesis tool's cell report. Logic cells leave out buffers, ties and the eight SRAM macros, as sign-off's logic cell figure does. The RTL was commit 10dd0eb with only the depth changed.

=====  ===========  =======  ====  ===========  =========  ==============
Q      cells, all   buffers  ties  logic cells  registers  area (mm2)
=====  ===========  =======  ====  ===========  =========  ==============
8      31,506       2,459    14    29,025       7,044      1.665
9      32,316       2,493    14    29,801       7,166      1.677
10     33,004       2,525    14    30,457       7,276      1.687
12     34,122       2,812    14    31,288       7,496      1.707
16     36,974       3,305    14    33,647       7,948      1.750
=====  ===========  =======  ====  ===========  =========  ==============

Each entry of the six queues costs about 120 cells with its compare and select logic. Q = 9 comes nearest 30,000 logic cells (199 under), against 975 under at Q = 8 and 457 over at Q = 10, so the design uses Q = 9.

The workload run of the testbench gave 0.9921 pixels per cycle at Q = 8 and 0.9947 at Q = 9, both above the 0.9 target. The remaining loss is retirement's share of the bank slots and the long red edges of the reference scenes.
