Scan-out port nets and the top's final SPEF
===========================================

The top's scan chains run through the sectors and end on the top's own
core_clk flops. After global placement the stitch takes each scan_out port
off its old net (sector 4's scan output, through its port buffer), hangs the
top's part of the chain on that net and puts the port on the last flop's
output behind a new BUFx2. The hand-off then took the flow's own
``6_final.v`` and ``6_final.spef``, so the two had to name every net alike.
It now takes the sign-off run's netlist and extraction.

Symptom
-------

A routed top built on 2026-12-20 at 22:35, before 5115407, gave these
warnings when its netlist and SPEF were read together in sta::

    Warning 1651: topo_top_6_final.spef line 543849, output136 not connected to net g_column[0].u_segment._033_.
    Warning 1651: topo_top_6_final.spef line 543881, hold12141 not connected to net g_column[0].u_segment._033_.
    Warning 1651: topo_top_6_final.spef line 543949, output137 not connected to net g_column[0].u_segment._001_.

and the drivers ``output136/Y`` and ``output137/Y`` (the old port buffers of
scan_out[5] and scan_out[6], which now drive the top's chain segments) had
no parasitics.

Cause
-----

The old port net kept its name ``scan_out[5]`` after the port left it. The
database then held a net named after the port while the port itself sat on
another net (``g_column[0].u_segment._033_``, the last flop's output). The
netlist writer renames such a net (``net_scan_out_5_``) and assigns the port
from the net it is really on. The extraction keeps the database name, and
sta resolves ``*D_NET scan_out[5]`` to the port's net, so the pins of the
chain net land on the wrong net and are dropped. Only scan_out[5] and [6]
showed it, because on the other five repair later removed the old port
buffer and its output net with it.

5115407 renames the old net to ``scan_chain_top_<chain>`` in
``scan_stitch.tcl`` as soon as the port is taken off it. R3 (e7bac7e)
contains that change, and no flow script was changed for this record.

Check
-----

Each netlist was read with its SPEF in sta at the SS corner (the sector's
slow view at the top), and every driver that ``report_parasitic_annotation
-report_unannotated`` listed was checked for loads. The bad case is R3's own
``6_final.odb`` with the chain nets of scan_out[5] and [6] renamed back to
the port names, then written and extracted in the router the same way as
the final report does. Without the rename the same script writes a netlist
equal to R3's ``6_final.v`` line for line.

================================  ==========  ==========  ==========================
Netlist and SPEF                  port-name   STA-1651    loaded drivers without
                                  clashes                 parasitics
================================  ==========  ==========  ==========================
top, 2026-12-20 22:35             2           8           4
top, R3                           0           0           0
top, R3 with the old names        2           8           4
sector, R3                        0           0           0
================================  ==========  ==========  ==========================

A port-name clash is a net that carries the name of a port that is not on
it, counted in the final DEF. The four drivers in the bad rows are the two
chain drivers and the two drivers of the port nets (``load_slew3645``,
``load_slew3648`` before 5115407, and ``scan_out_buffer`` of chains 5 and 6
with the old names restored). In R3 no driver of the top's 32,513 nets is
left without parasitics.

The sector's ports need no rename, since its scan_out ports were tied and
their old nets are deleted. Its R3 netlist leaves 246 outputs without
parasitics (174 ``CON`` and 64 ``SN`` pins of adders and ``rdata_out[62]``
and ``rdata_out[63]`` of the four feature-A register files, whose top two
bits are spare), and none of them has a load. (This record said eight
register files until R6, where the four were counted in the sector's
netlist.)

Not checked
-----------

Flat timing with the sectors linked was not run here. The stitch still
ignores the result of the rename, which would fail only if a net named
``scan_chain_top_<chain>`` already existed.
