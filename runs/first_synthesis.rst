First full synthesis
====================

The first synthesis of the whole design, with every unit written, gave
320,709 cells (17,383 registers, 43,871 µm²) against a plan of about
58,000, and timing was estimated 76 ps short of 941 ps.

The cells by module showed the cause. Synthesis keeps each module's
hierarchy so that the layout checks can name units, and the cosine and
sine table was one module with all thirty bit columns. Every one of the
thirty copies of the table in each cosine and sine unit therefore kept all
thirty columns, although its caller read one.

The areas that synthesis reported for the tables are quoted in ``tools/log_excerpts.rst``.

The table generator now writes one bit column a module, selected by a
parameter. Three related changes followed from the same run: the twiddle
tables of the later IFFT pairs keep only the angle bits they use, the
index of each column is copied for each quarter of the octant to bound
fanout, and the stream ports take their reset mask from a reset
synchronizer of their own (the latest path ran from the core reset tree to
``m_axis_detection_tvalid``).

============================  ==========  ==========
Figure                        Before      After
============================  ==========  ==========
Cells                         320,709     81,681
Registers                     17,383      17,252
Area (µm²)                    43,871      21,019
Synthesis timing estimate     -76 ps      -94 ps
============================  ==========  ==========

The after column is the synthesis of the RTL with the single-column table
and before the quarter split. Its timing estimate was limited by the reset
path to ``m_axis_detection_tvalid``, which the port reset synchronizer then
removed.
