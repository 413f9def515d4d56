FIFO depth from the first channel synthesis (S1, S2)
====================================================

The plan sized the channel at about 12,000 cells with a 16-entry sample FIFO, and allowed 8 to 32 entries after trial synthesis. The first synthesis of the full channel (S1, ``make synth-channel``) came out well below that:

.. code-block:: text

   synth_cells 8252
   logic_cells 7704
   flops 1839
   cell_area_um2 150837

The FIFO is the main area lever. We set ``FIFO_DEPTH`` to 32, the largest allowed depth and the one nearest the estimate, and synthesized again (S2):

.. code-block:: text

   synth_cells 10205
   logic_cells 9527
   flops 2359
   cell_area_um2 188266

.. list-table::
   :header-rows: 1

   * - run
     - ``FIFO_DEPTH``
     - cells
     - logic cells
     - flops
     - area (um2)
   * - S1
     - 16
     - 8,252
     - 7,704
     - 1,839
     - 150,837
   * - S2
     - 32
     - 10,205
     - 9,527
     - 2,359
     - 188,266

The channel is still about 1,800 cells short of the estimate at the largest allowed depth. We neither pad nor cut the function, so the specification's planned size is now about 10,200 synthesized cells (12,300 placed after repair, run P2). The extra depth also leaves a wider margin for the ADC-to-core crossing. Not checked here: the area after scan, clock tree and hold repair, which the first routed run will give.
