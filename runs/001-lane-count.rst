Run 001: first synthesis and the lane count
===========================================

The RTL of commit ``960a848`` was synthesized at the slow corner at four lane counts
(``make synth LANES=N SYNTH_DIR=build/synth/lanes_N``), to set ``LANES`` as near as it
comes to the planned 80,000 placed cells.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cells
     - Registers
     - Area (um², macros included)
   * - 3
     - 112,094
     - 20,753
     - 35,040
   * - 4
     - 126,175
     - 21,745
     - 36,797
   * - 5
     - 137,087
     - 22,741
     - 38,491
   * - 6
     - 149,087
     - 23,736
     - 40,064

Each lane adds about 12,500 cells, and the rest of the block comes to about 75,000
cells on its own. The planned 80,000 assumed a far smaller fixed part. Registers
are most of the difference: the basis generator's two banks of 64 terms (4,096 flops)
and their distribution muxes to the lanes, the Gram store's read and write word
registers (2,048), the capture FIFOs held in flops (1,536), the five pass-through
stages with their skid registers (1,290) and the F32 datapath of the scalar unit.

``LANES`` is therefore set to 3, the lowest value in the range, and the corrected
planned size is about 112,000 synthesized cells and 133,000 placed cells
(:doc:`002-first-placement`). No function was cut or padded. At 3 lanes a full update
of 1,024 samples takes about 700,000 core cycles, half the refresh rate of six lanes,
which the statement of work accepts.

The synthesized count at 3 lanes is near the size at which one whole sign-off run fits
this machine (about 110,000 synthesized cells on ASAP7), so the whole run is expected
to need ``-j 4``. Not run: synthesis at 7 and 8 lanes, which can only be larger.
