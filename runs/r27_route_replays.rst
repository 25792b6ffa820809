r27: route-stage replays and the tree stage's root order
========================================================

Release 1.0's runs took two turns from one placement: r21, r23 and r24
closed after the second ECO pass, while r22 and r26 (release 1.0 on a second
machine) reached the global-route repair at another slack and missed after
it. We replayed the route stage to find the step that varies.

Replays
-------

The route stage of ``0b737aa`` was run up to its ``5_1_grt.odb`` (global
route, its repair and the antenna repair) on r24's ``4_cts.odb``, three
times in separate folders: twice at four threads side by side, and once at
one thread, with the machine's load at 10 to 13 on 15 cores.

===========  ================  =====================  ==========================
replay       threads           global-route repair    5_1_grt.odb and its DEF
===========  ================  =====================  ==========================
A            4                 -0.163 ns (slow)       equal to r24's, byte for byte
B            4                 -0.163 ns (slow)       equal to r24's, byte for byte
C            1                 -0.163 ns (slow)       equal to r24's, byte for byte
===========  ================  =====================  ==========================

The logs differ only in their run times. The route stage gives the same
database from one tree database, at either thread count.

Where the runs part
-------------------

The build folders of r21 to r24 are still on this machine. Their databases
are equal, byte for byte, from synthesis to ``3_place.odb``. r22's
``4_cts.odb`` is the first that differs, although the tree stage printed the
same summary as the others. The first difference in its log is the order of
the clock roots that the tree builder reports::

    r24  ... u_core.u_sintab.gclk _45823_ _45825_ _45827_ ...
    r22  ... u_core.u_sintab.gclk _45923_ _45925_ _45927_ _45929_ clkbuf_scan_net _45823_ ...

The tree stage hands the builder its nets as ``lsort -unique`` of their
handles. A handle is the object's address, printed with its bytes reversed
(``_00189160fb550000_p_odb__dbNet``), so the sort follows the heap layout,
which address-space randomization changes from run to run. Six sessions that
read r24's placement and sorted the clock-gate output nets that way gave
five different orders. Most orders led the builder to the same tree; r22's
did not, and neither, by its figures, did r26's.

Fix
---

Every list of database objects that the flow sorts (``clock_nets``, the leaf
buffers and gates of the tree stage, the source registers and PWM flops of
placement) is now sorted by name through one procedure, ``by_name``. No
other ``lsort`` in the flow takes handles. The runs of the release record
whether this holds: two clean runs from fresh clones must give the same
databases.
