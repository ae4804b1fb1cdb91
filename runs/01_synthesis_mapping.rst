.. ----------------------------------------------------------------------------
.. 01_synthesis_mapping.rst  First full synthesis and the mapping script
.. ----------------------------------------------------------------------------

=================================
R1 and R3: First Full Synthesis
=================================

1 Result
========

The first synthesis of the whole RTL (R1) used ABC's area script with adders
left to ABC (``ABC_AREA = 1``, empty ``ADDER_MAP_FILE``, ``-noabc``), as the
flow notes suggest for sky130hd. It gave 185,464 cells and 0.956 mm2 of
standard cells, nearly five times the planned 38,000 cells and past the
sign-off ceiling of 1.5 times the locked 76,000 (114,000).

The cell list showed the cause. The area script maps every full adder of the
carry-save trees to about nine small gates.

.. code-block:: text

   88060 sky130_fd_sc_hd__nand2      30688 sky130_fd_sc_hd__nand3
   28039 sky130_fd_sc_hd__inv         6323 sky130_fd_sc_hd__dfrtp

The trees of the two halfbands, the Farrow lanes and the phase pipeline held
about 114,000 of the cells. The largest single trees were those of halfband 2
(10,122 cells) and halfband 1 (9,241 each).

R3 repeated the synthesis with the speed script (``ABC_AREA = 0``). It maps a
full adder to one ``xor3`` and one ``maj3``.

=============================  ===========  ===========
Figure                         R1 (area)    R3 (speed)
=============================  ===========  ===========
Cells                          185,464      72,870
Standard-cell area (mm2)       0.956        0.745
Flip-flops                     6,323        6,323
=============================  ===========  ===========

2 Decision
==========

The flow keeps the speed script. The size target rules out the area script,
and the slower ``maj3`` and ``xor3`` chains are met by pipelining the stages
that R4 shows failing (run record 02). The measured size differs from the
plan's 38,000 cells by more than 15%, and the breakdown by unit is entered in
the specification.
