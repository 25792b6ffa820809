r01: first synthesis and the number of data banks
=================================================

The whole chip was synthesized with ``make synth`` (Yosys, read_slang,
inferred clock gates, ABC with the area script at a delay target of
8,695 ps) at each accepted value of NUM_BANKS, to set the parameter before
the first placement. The RTL was that of commit ``ae29ed6``.

We count logic cells as every cell of the synthesized netlist except pads,
macros, the buffers that ABC inserts and tie cells. The figures come from
``build/wigeon/reports/synth_count.txt`` of each run:

=========  ===========  ==============  =====  ===========  ======
NUM_BANKS  logic cells  ABC buffers     flops  clock gates  macros
=========  ===========  ==============  =====  ===========  ======
2          38,435       10,907          4,210  151          6
4          39,470       11,095          4,282  153          8
8          40,788       11,419          4,422  157          12
=========  ===========  ==============  =====  ===========  ======

Each setting lies above the planned 31,000, so NUM_BANKS was set to 2, the
value nearest it. A bank costs only about 330 logic cells (its capture
register, the arbiter's slice and the load select), so no setting reaches the
estimate. The difference lies in the units themselves: the FMA unit came to
about 9,600 cells against 8,000, the trig unit 5,400 against 4,000, the
divider 2,600 against 2,000 and the motor I/O 5,000 against 3,000. No logic
was added or removed to move the count.

The programs of the testbench use at most 512 data words, so two banks (2 KB)
hold them. The specification and the floorplan were changed to two banks.
