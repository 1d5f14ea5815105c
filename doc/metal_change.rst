Metal changes
=============

A metal change gives the routed top a change of function without touching its
base layers. Every cell stays where it is, at its size. The new logic is made
from spare cells that the base already holds, and only the nets whose pins
change are routed again. The stage is ``flow/metal_change.tcl``, and each
change is a file of its own under ``eco/`` (``eco/release_1_2_1.tcl`` is the
first).

Spare cells
~~~~~~~~~~~

``flow/spares.tcl`` places groups of 13 spare cells at the top, before the
repairs, and fixes them (47 groups on the release-1.2 top, a whole group
within 27.6 um of every standard cell). A spare is named ``spare_<group>_<role>``
(``spare_07_nand2``), and the group's tie cell drives ``spare_<group>_low``,
which holds every input of the group. The flop's clock is on the core clock
tree and its D, SI and SE are on the tie net. All outputs are open. Every
spare but the flop is ``dont_touch``, which the stage lifts only while it
moves a pin.

=========  ==========================  ==========================================
Role       Cell                        Note
=========  ==========================  ==========================================
``tie``    ``TIELOx1_ASAP7_75t_L``     Drives the group's tie net
``inv``    ``INVx2_ASAP7_75t_L``
``buf``    ``BUFx2_ASAP7_75t_L``
``bufx``   ``BUFx6f_ASAP7_75t_L``
``nand2``  ``NAND2x1_ASAP7_75t_L``
``nand4``  ``NAND4xp75_ASAP7_75t_L``
``nor2``   ``NOR2x1_ASAP7_75t_L``
``nor4``   ``NOR4xp75_ASAP7_75t_L``
``aoi22``  ``AOI22x1_ASAP7_75t_L``     A NOR2 with each pair on one net
``oai22``  ``OAI22x1_ASAP7_75t_L``
``xor2``   ``XOR2x1_ASAP7_75t_L``
``mux``    ``AO22x1_ASAP7_75t_L``      A mux with the inverter, since the kit
                                       has no two-input mux
``flop``   ``SDFHx1_ASAP7_75t_L``      Not on a scan chain
=========  ==========================  ==========================================

Running a change
~~~~~~~~~~~~~~~~

The base is a build folder that holds ``burrow_fmc/final`` and the
partition's ``fmc_slice/views`` and ``fmc_slice/final``:

.. code-block:: sh

   make metal-change METAL_BASE=/path/to/base METAL_CHANGE=eco/release_1_2_1.tcl
   make metal-gds METAL_BASE=/path/to/base
   make metal-equiv METAL_BASE=/path/to/base

The result stands in ``METAL_OUT/final`` (``build/burrow_fmc_metal`` by
default) under the names that the finish stage gives its files: the database,
DEF, netlist with and without supplies, one SPEF for each corner, the SDC and
then the GDS. With ``METAL_OUT=build/burrow_fmc`` and a base elsewhere, the
views and sign-off read them where they read the finish stage's. On the
release-1.2 top the stage took 15 to 23 s and about 1 GB, and
``make metal-change`` with its checks and timing about 3 min.

The stage works in one session of the layout tool:

#. It reads the base's database and works out, over three pattern sets of its
   own, the next state of every register, every block input and every output
   port.
#. It opens an incremental global route and sources the change file, which
   finds registers and nets and wires spares to them.
#. Inputs that a used spare leaves on its tie net are joined to one of its
   used inputs where its output then still follows every used input (NAND and
   NOR gates), and stay low otherwise.
#. The next state of every register is worked out again. The registers that
   the change names must take the function that the change states, and every
   other register, block input and output must be as it was. The check failed
   on a change that left out response bit 1, and on one that used a net that
   carries the ID request only in most patterns.
#. The wires of the changed nets are removed. Every other routed net is held
   for the route: its wire is taken off the net and kept, and its shapes stand
   in as special wires, which the routers neither route nor move. Without that
   the router moved a neighbour's wire. The changed nets are routed globally
   and in detail, the layout tool mends what violations are left while the
   other nets are still held, and every held net then gets its own wire
   back.
#. The cell count must be the base's, and the layout must have no open, no
   rule violation and no antenna fault.
#. It writes the results and extracts the SPEF as the finish stage does.

``make metal-change`` then runs three checks. ``scripts/compare_wiring.py``
compares the DEF with the base's and fails unless cells, pins and supply
wiring are the same and every net that the change leaves alone keeps exactly
its connections and wires. ``scripts/check_reserved_tracks.py`` holds the
reserved M7 tracks free. ``scripts/metal_timing.tcl`` times the changed
registers and the paths through each spare used at SS and FF, from the new
netlist and SPEF, and fails on a negative setup or hold slack.
``make metal-equiv`` proves the netlist against the RTL of the checkout in
``METAL_RTL_ROOT`` (this one by default), with ``scan_en`` held at 0.

Writing a change
~~~~~~~~~~~~~~~~

A change file is Tcl, sourced by the stage. It names registers as the RTL
does, without the suffix that synthesis gives the cell, since those names
stay through the flow. Nets are found by the function that they carry, never
by the names that synthesis made up. The function is an expression over the
state of registers and input ports, in which every value holds one bit for
each of 2,048 patterns, so ``&``, ``|`` and ``^`` act on all patterns at
once. Most chunks of 64 patterns lean towards 0 or 1, so that a condition
such as a zero address comes true often enough to be seen. A net must match
over three pattern sets, because over one set a wrong net matched.

=====================================  ==============================================
Command                                Gives
=====================================  ==============================================
``register NAME``                      The register cell
``register_bits NAME``                 Every bit of a register bus, lowest first
``pin_net CELL PIN``                   The net on a pin
``state NAME``, ``port NAME``          A register's state or an input's value
``all_ones``, ``inverse VALUE``        Constants and the inverse of a value
``find_net EXPRESSION REGISTERS``      ``{net inverted}``: a net that carries the
                                       expression or its inverse, among the nets
                                       that feed the registers
``own_loads NET REGISTERS``            ``{net loads}`` pairs: the loads that lead
                                       only into the registers, followed through
                                       any load that also leads elsewhere
``held_loads NET REGISTERS HELD R``    As ``own_loads``, with loads more than
                                       R um from the registers followed on
                                       through cells whose output stays constant
                                       with the leaves in HELD held
``by_place CELLS``                     Cells in their order along the count
``near PINS CELLS R``                  Whether pins lie within R um of cells
``held_value NET {REGISTER 0}``        The constant that a net takes with a leaf held
``spare KIND NETS``                    The nearest free spare of the kind to the
                                       pins of ``-near``, or else to the drivers
                                       of its inputs, wired to the nets; gives its
                                       output net, named by ``-name``
``and_of {NET INV} {NET INV}``         A net with the AND of two found nets
``move_loads PINS NET``                Moves loads onto a net
``expect_next REGISTERS EXPRESSION``   The registers' new next state, in which
                                       ``[before]`` is the old one and
                                       ``[before {REGISTER 0}]`` the old one with a
                                       leaf held
=====================================  ==============================================

``expect_next`` must come before the edits, since ``[before]`` is worked out
on the base. The stage prints each spare that it uses with its distance from
the logic that it joins, and writes them to ``reports/metal_change.spares``.

Release 1.2.1
~~~~~~~~~~~~~

In release 1.2.1 the counts of corrected and uncorrectable errors stop at
0xFFFF in place of wrapping, and ID reads 0x464D4302.

Each count adds one when a register of the table's stage 4 is set
(``u_table.s4_corrected``, ``u_table.s4_uncorrectable``) and keeps its value
when that register is 0. The first level of the full detection takes the
bits' QN outputs: a group's NOR4, NOR2 and AOI22 take eight neighbouring bits,
so the two groups nearest the count hold it. A NAND4 and a NAND2 then give
not full as the OR of two nets. Each net that leads from the stage-4 register
into the count alone is held at the value that it takes with the register at
0, by an OAI22 of not full and the net's inverse for a 1, or an AO22 of the
net and not full for a 0. The first-error capture reads the same register and
keeps the plain signal.

Where to hold was the whole of the timing. On the release-1.2 top bit 0 and
the start of ``corrected``'s carry chain lie beside the table, 110 um from the
other bits, and held there the count's bit 15 missed setup at SS by 186 ps.
The stage therefore follows a load that lies more than 30 um from the count on
through cells whose output stays constant with the increment off, and holds
the carry where it reaches the count. Holds that stay far away lie on short
paths and take not full through buffers, which keeps their wires off the
others. The counts' bit 15 then kept the setup slack below.

The ID read loads the response register (``u_ring.out_data``) with
``ID_VALUE``, which now differs from the old value in bits 0 and 1. Both bits
are XORed with a taken ID read on their way in: the pop of the input buffer
ANDed with a head flit whose bits 47 to 32 are all zero, which is a READ with
hop count 0 to address 0. Both nets are found among the inputs of the whole
response register, because the cone of bits 0 and 1 alone has no net for the
head flit's zero.

On release 1.2's top (the make signoff run of release 1.2.1) the change used
30 spares from seven groups (12, 13, 14, 25, 26, 27 and 28), 0.9 to 60.6 um
from the logic that each joins, and 77 nets changed. The stage took 15 s.
Every check passed: 33,460 other nets kept exactly their wires, no shape lies
on a reserved M7 track, the next state of 34 register inputs took the stated
function and 21,785 others stayed as they were. The netlist is also proved
equal to the netlist synthesized from release 1.2.1's RTL by sign-off's
equivalence check.

Worst slack at the changed registers, from the new netlist and SPEF against
the base's, in ps:

==============================  =======  =======  =======  =======
Register                        SS       SS       FF       FF
                                setup    hold     setup    hold
==============================  =======  =======  =======  =======
``corrected[15]``, base         209.6    90.5     552.2    39.1
``corrected[15]``, change       28.1     114.9    465.2    51.4
``uncorrectable[15]``, base     131.3    95.0     518.7    41.3
``uncorrectable[15]``, change   8.3      133.7    460.0    60.9
``out_data[0]``, base           1197.6   111.1    1660.5   50.6
``out_data[0]``, change         1026.7   167.8    1569.2   77.9
==============================  =======  =======  =======  =======

The count's carry is the tight path. The uncorrectable count has the least
slack in the base, so it takes the nearest holds first. Taken after the
other count's, its hold lay 27 um from its loads and it missed setup at SS by
24 ps. Its first-level gates come from groups 12 and 13, 36 to 61 um away,
since the nearer groups went to the corrected count. Sign-off reads the same
paths at +26.9 ps (uncorrectable) and +47.6 ps (corrected) at SS.
