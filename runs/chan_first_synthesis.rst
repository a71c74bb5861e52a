First synthesis of the partition
================================

The partition was synthesized at the slow corner with ``SEARCH_WIDTH`` at 64, 128 and 256 to choose the parameter, as the plan asks, from a snapshot of the RTL taken before commit ``ffdb491``.

.. list-table::
   :header-rows: 1

   * - ``SEARCH_WIDTH``
     - cells
     - flops
     - cell area
   * - 64
     - 77,244
     - 12,620
     - 9,670 um²
   * - 128
     - 69,154
     - 11,526
     - 8,763 um²
   * - 256
     - 75,108
     - 11,267
     - 9,361 um²

128 gives the fewest cells and stays the value. At 64 the per-group summaries add more flops than six chains of 2,000 can hold.

Every width is far from the planned 25,000 instances. The four link receivers take 28,184 cells, because each buffers 8 entries of 257 bits in flops with enable multiplexers, and the run allocator takes 14,476. The top's own logic came to 76,516 cells, of which its two data and two message receivers take 28,824. The plan's 16,000 cells at the top and 25,000 in each partition are therefore not met, and the outline was derived again from the measured areas (see the outline record). Clock-gated receiver entries, which drop the multiplexers, are the first reduction under way and have not landed.
