Handoff views
=============

WIGEON-MCC leaves the flow as one routed database (build/wigeon/6_final.odb)
and the GDS that sign-off checked. ``make handoff`` writes the views that a
package, board or system team needs from these two files into build/handoff,
and reads every view back once with a tool that uses it. The database is
only read. The GDS and the flow's nominal SPEF are taken as they are, so
``make gds`` must have run first. Nothing under build/handoff is committed.

Every call rebuilds all views, which takes about five minutes on one thread.
The views are not keyed to their inputs' content, since a full run is short
beside the ECO and GDS stages before it.

Views
-----

=========================  ================================================  ====================
file                       content                                           written by
=========================  ================================================  ====================
wigeon.gds                 layout with seal ring and fill                    copy of 6_final.gds
wigeon.lef                 outline, bond-pad pins and obstructions           write_abstract_lef
wigeon_slow.lib            timing view at 1.08 V, 125 C, func mode           write_timing_model
wigeon_typ.lib             timing view at 1.20 V, 25 C, func mode            write_timing_model
wigeon_fast.lib            timing view at 1.32 V, -40 C, func mode           write_timing_model
wigeon.v                   gate-level netlist                                write_verilog
wigeon_pg.v                gate-level netlist with VDD, VSS, IOVDD, IOVSS    write_verilog
wigeon_<corner>.spef       parasitics at slow, typ and fast                  flow extraction, scaled
constraints/               func.sdc, shift.sdc, bist.sdc and common.tcl      copies
=========================  ================================================  ====================

The SPEF files are the ECO's nominal extraction of the final database, with
the capacitance unit scaled by 1.12, 1.0 and 0.88 at the slow, typical and
fast corners as sign-off scales it. When the nominal file is missing or older
than the database, the extraction is repeated with the same rules.

In the database, VDD and VSS have only the core grid's TopMetal2 straps as
pin shapes, and IOVDD and IOVSS have no port. Before the abstract is
written, every supply bond pad is added to its net as a pin in the session,
so that the abstract gives all 75 bond pads. VDD and VSS keep the straps as
further pin shapes.

The constraints are copied as sign-off reads them. common.tcl sources the
sign-off tool's SDC helpers, which must be installed where the files are
read.

Timing views
------------

Each corner is written in an OpenROAD session that has loaded only that
corner's Liberty and SPEF, because with several corners loaded
write_timing_model gives the fast view the slow corner's clock-to-output.

The views are written from func.sdc with set_driving_cell left out, because
write_timing_model counts the board driver on clk into every arc. Note that
the views also carry no OCV derate, since write_timing_model ignores the
SDC's set_timing_derate. A user of the views must apply the 5% derate of the
sign-off constraints. The clock tree's insertion is given on clk as min and
max clock tree path arcs (r53: 2.22 to 3.10 ns on a rising clk, 2.59 to
3.40 ns on a falling one, at the slow corner), which count only with a
propagated clock.

Read-back
---------

A view that cannot be read, or reads back wrong, fails the target after the
remaining views have been tried. Each step keeps its log in
build/handoff/logs.

==============  ==========================  ================================================
view            tool                        check
==============  ==========================  ================================================
wigeon.v        Icarus with the kit models  elaborates with no message but the kit's
                                            'sorry' lines on specify blocks
wigeon_pg.v     OpenROAD, kit LEFs          links, every supply pin is on a net
wigeon.v, SPEF  OpenSTA                     every driver is annotated except the bond-pad
                                            nets, and each mode has timing endpoints
SDC             OpenSTA                     each mode is read on the netlist at slow
Liberty         OpenSTA                     27 clk outputs (pwm, drv_en, fault_n, irq)
                                            within 0.02 ns of the netlist at its corner
wigeon.lef      OpenROAD                    macro size equals the die, every port and
                                            supply net has a pin shape
wigeon.gds      KLayout                     one top cell named wigeon, bounding box equals
                                            the die
==============  ==========================  ================================================

The Liberty comparison times the view as the only cell of a wrapper with the
netlist's ports, against the netlist without board driver and derates. The
kit has no model of the bond pad, so Icarus is given a stub with its single
pin.

Results on r23
--------------

``make handoff`` on r23's final database took 133 s and read every view
back:

==============================  ===========================================
check                           result
==============================  ===========================================
func at slow                    worst setup slack +0.086 ns, no setup or
                                hold violation
shift at slow                   worst setup slack 3.356 ns
bist at slow                    worst setup slack +0.086 ns
timing views against netlist    27 arcs each at slow, typ and fast, all
                                within 0.02 ns
netlist against SPEF            every loaded driver annotated; the 59 pad
                                nets are not
abstract                        2200 x 2200 um, 63 pins
GDS                             top cell wigeon, 0 0 2200 2200 um
==============================  ===========================================

The read-back times the flow's own extraction, scaled by 1.12 at slow, with
the standard-cell Liberty that sign-off reads, and its setup slack equals
sign-off's (+0.086 ns). It reports slack but does not judge it. r21's
database still held four buffers without a load from placement's repairs;
since ``a7f07a4`` the ECO removes them, and r23 has none.

``make handoff`` on r24's final database, the release run, took 159 s and
printed the same lines as on r23 but for the times.

Limitations
-----------

* Only the func mode has timing views. The shift and bist modes are given
  as SDC for flat timing.
* The Liberty check compares clk-to-output arcs only. Input setup and hold
  arcs are read but not compared.
