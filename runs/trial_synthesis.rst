Trial synthesis and lane count
==============================

The first synthesis ran the flow's Yosys step (ABC with the area script,
hierarchy kept, slow corner) on the full RTL at ``LANES`` = 3 and again at
``LANES`` = 2. Logic cells exclude buffers, tie cells, pads and SRAM macros.

.. list-table::
   :header-rows: 1

   * - Unit
     - ``LANES`` = 3
     - ``LANES`` = 2
   * - lanes (all)
     - 48,844
     - 32,580
   * - ``loop_filter``
     - 4,619
     - 4,408
   * - ``ctrl_regs``
     - 2,644
     - 2,215
   * - ``smp_capture``
     - 1,811
     - 1,811
   * - ``mbist``
     - 907
     - 774
   * - ``spi_bridge``
     - 877
     - 746
   * - ``frame_sched``
     - 816
     - 816
   * - ``spi_slave``
     - 667
     - 666
   * - ``meas_pages``
     - 199
     - 199
   * - wrappers, reset synchronizers, clock muxes
     - 78
     - 78
   * - **total**
     - **61,462**
     - **44,293**
   * - buffers and ties
     - 4,830
     - 3,531

One lane is about 16,300 logic cells against the plan's estimate of roughly
8,000. Its flops alone are about 2,200: the 640-bit channel state, the rates,
the latch and dump record buffers and the pipeline. The window close (twelve
18-bit saturating integrators with their 2x and 3x forms) and the record
buffers take most of the rest.

``LANES`` = 2 comes nearest the planned 32,000 cells, so it is the default. The
count is still 38% over the plan with two lanes, and 92% over with three. The
chip then tracks 10 channels, not 15. The specification's limit of 64,000 cells
holds at both lane counts. Nothing was padded or removed to reach a size.

The synthesis statistics came from the flow's ``synth_stat.txt`` at both lane
counts, counted per unit by instance path.
