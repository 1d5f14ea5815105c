fmc_slice 2: first detailed route, and timing on extracted wires
================================================================

The first detailed route ended with two markers, both M4 spacing against an
SRAM:

::

    violation type: Metal Spacing
        srcs: net:_07343_ inst:u_store.g_lane\[0\].u_sram.u_macro
        bbox = (18.8560, 59.2800) - (18.8800, 59.3280) on Layer M4
    [WARNING DRT-9910] 2 violations are left after 11 rounds; this layout does not close.

Both nets run to ``rd_out[0]`` of the upper SRAM of a column. That pin lies
48 nm above the SRAM's bottom edge, and the lower SRAM's M4 obstruction ended
exactly there, so no wire could reach the pin with its spacing. The two SRAMs
of each column now stand 2.16 um apart, which keeps them on the row and M4
grid. The next route closed with no marker.

The stage reports then disagreed with one another. The ECO stage read the
routed database and showed setup at +129 ps and hold at -19 ps, and the
finish stage showed hold at -129 ps. Two things were wrong. A fresh session
on a routed database has no parasitics until they are extracted and read back,
so it timed ideal wires. And the port budgets take the mean clock arrival when
the SDC is read, so an SDC read before the wires are known picks its reference
register on the wrong arrival, and the finish stage had also read it as
before the tree. Every stage from the tree on now reads the SDC, estimates or
extracts, and reads the SDC again, and extraction goes through
``write_spef`` and ``read_spef``.

=========================  =============  =============
Routed partition           First route    Now
=========================  =============  =============
Router violations          2              0
Global route overflow      0              0
Setup WNS, SS              not read       +77.4 ps
Hold WNS, FF               not read       +7.5 ps
Instances (with fill)      73,377         74,096
=========================  =============  =============

The stages after the tree take 7 s (cts), 10 s (route), 5 s (eco), 3 s
(finish) and 17 s (GDS) on eight threads, at most 1.1 GB.
