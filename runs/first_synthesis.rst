First synthesis of the sector and the top
=========================================

This run took the sector RTL as soon as both of its file lists compiled and
synthesized it at each legal setting of ``CELLS_PER_CYCLE``, to choose the
setting that comes nearest the planned 26,000 cells a sector. All three
settings used one copy of the 31 sector sources (content key
``a42fafe6aa756a4d``, in ``build/topo_sector/snapshot``). Settings 6 and 7 came
from an edited copy of the package there; ``rtl/`` was not changed. The top was
synthesized from its RTL of the same hour.

Every run used the SS libraries with LVT as the primary Vt and SLVT allowed,
the functional constraints of its level, 4 threads, and the two macro views as
black boxes. The cell counts below are standard cells of the written netlist,
counted by ``scripts/netlist_cells.tcl``. The tool's own summary lines are kept
in ``tools/logs/first_synthesis.txt``.

Results
-------

=================  ===========  ===========  ===========
Sector             8 a cycle    7 a cycle    6 a cycle
=================  ===========  ===========  ===========
Standard cells     96,741       102,695      90,223
Registers          19,454       21,131       18,880
Inverters          23,514       25,164       22,004
Buffers and ties   572          703          544
SLVT share         14.2%        14.1%        11.9%
Labeler            47,427       52,621       41,870
Resolver           21,405       21,378       21,531
Rest of engine     17,618       18,603       16,547
Front end          10,291       10,093       10,275
Estimated slack    +7 ps        +9 ps        +2 ps
=================  ===========  ===========  ===========

At 8 a cycle the largest units were (lines of ``cells_by_instance.txt``)::

    instance                        cells
    u_engine.u_labeler              47427
    u_engine.u_resolver             21405
    u_engine                         5044
    u_cell_queue                     3932
    u_engine.u_union                 3439
    u_engine.u_bank1                 3424
    u_engine.u_bank0                 3296
    u_config                         2787

The top came to 17,957 standard cells (5,831 registers, 3,622 inverters, no
buffers, 4.0% SLVT) against a budget view of the sector, with an estimated
slack of +5 ps. Against the placed sector's slow view it came to 18,820 cells
(5,831 registers, 3,640 inverters, 2.8% SLVT), with +8 ps. There the column
stages hold 9,142 cells, the sorter 4,064 and the formatter with its queues
2,666.

The first slow view that the layout wrote gave the ``scan_out`` pins a second
clock-to-output arc of about 10.1 ns, because it was written before any clock
tree existed. The top then missed the clock by 10 ns on the scan path from
``u_sector4`` to ``scan_out``, and we synthesized it against the budget view
instead. The layout has since written the view from a session with a clock
tree, and the second figure above comes from that view.

Slacks are the synthesis tool's estimate of the layout. They rest on the
typical-only views of the register files and the code table, so they are
estimates only.

Cause
-----

No setting comes near 26,000 cells. The labeler alone is larger than the whole
planned sector, because each run-buffer entry carries its chain's partial
record in flops: 5,632 flops of run records (``slot_line``) and 2,352 of the
cell window at 8 a cycle, with the multiplexers in front of them. The resolver
adds 21,400 cells, of which 1,760 flops are its delay line and 1,029 are in its
best-16 unit. The
setting changes only the labeler's window and pipeline, so 6 a cycle saves 6.7%
of the sector and 7 a cycle costs 6.2% more, through the gearbox of a width
that is not a power of two.

About 16,500 of the inverters sit directly on a register's output. The kit's
flops that have a scan twin give only an inverted output, and the netlist keeps
the RTL's polarity in every register, so most registers need one.

Recommendation
--------------

Of the three settings, 6 a cycle comes nearest the planned size (90,223 cells,
3.5 times the plan). 8 a cycle is 7% larger and keeps the 16-crossing event
period and 164 cycles of latency room, against 20 crossings and 75 cycles at
6. Because the setting moves the size by less than a tenth, the gap to the
plan has to be closed in the run records and the resolver, not by the setting.

Against the limits, the sector is over the specification's ceiling of 52,000
cells at every setting. Without buffers and ties it counts 96,169 cells at 8
and 89,679 at 6, over the 78,000 that sign-off allows for the synthesized
netlist (1.5 times the ceiling). The top is within its ceiling of 22,000.

Equivalence
-----------

The sector netlist at 8 a cycle was proved equal to its RTL with the macros
compared at their pins, ``scan_en`` held at 0 and ``scan_out`` taken off both
sides, in about 75 seconds. Two earlier jobs on the front end alone, with the
engine as a black box, ended with no answer when no reset was named and with a
difference at ``sector_idle`` when both were. We did not chase the second once
the whole sector proved. Both resets are now held at the start of every job,
and an x that the RTL writes may take any value. A copy of the
netlist with one AND gate changed to an OR was found different, as it must be.

The engine RTL changed once more during the run (content key
``794f394da363f26f``). Its netlist came to 96,389 standard cells with an
estimated slack of -13 ps. Both that netlist and the layout's first placed
netlist made from it (``3_place.def``, scan flops swapped and stitched, 19,450
of them) were proved equal to that RTL in the same way.

Not done
--------

- Sign-off ran only in its early form (constraints, constrained paths and
  exceptions, in both modes). It passed on the sector netlist. On the top
  netlist with the budget view only the derate item failed, because that view
  is one file for every corner and so counts as a typical view.
- The top's netlist has no equivalence job.
- Timing after placement, hold and the shift mode were not looked at here.

Decision
--------

We keep ``CELLS_PER_CYCLE`` at 8. Setting 6 comes nearest the planned size, but
its event period is 448 cycles, and the specification's sustained-throughput
goal is one event every 360 cycles (``bench_event_cycles`` at most 360 at both
levels). Only setting 8 meets it, at 352 cycles in the worst case. The 6.7%
that setting 6 would save is small next to the gap of 3.7 times the plan, which
sits in the run records and the resolver and has to be closed there.
