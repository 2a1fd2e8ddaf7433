R001 First synthesis of both sizes
==================================

Flat synthesis of the whole RTL (``make flow-synth-compare``, flow/lib/synth.tcl, ASAP7 SS,
ABC mapping to LVT) at commit a27f3b1, for both values of ENGINES.

.. list-table::
   :header-rows: 1

   * - ENGINES
     - synthesised cells
     - flops
     - placed cells (R002, R003)
     - placed cell area (um^2)
   * - 4
     - 113,974
     - 12,935
     - 112,944
     - 14,684
   * - 2
     - 97,128
     - 10,887
     - 95,309
     - 12,410

Placed cells exclude taps and macros. Placement did not grow the count: it removes the synthesis
buffers and buffers again from the placed netlist, and the scan swap replaces flops one for one.
Hold buffers come with the clock tree.

Both sizes are about twice the estimate of 50,000 placed cells. The units synthesised alone show
where it goes: decon_filter about 28,000 cells (its wide complex products, the per-bin offset
spectrum, the reciprocal and the enable muxes of about 1,900 flops), each transform engine 9,300
to 9,600, the output FIFO 9,800 (a 32 x 65 flop array), decon_tables 6,100. Each flop needs an
inverter, because the ASAP7 scan flop has only an inverted output.

Decision: ENGINES = 2 is the nearer to the estimate and is built. The RTL default is 2, and the
throughput limit follows it: 8 clk_core cycles per output pixel. The bench passes at both sizes.
Function was neither padded nor cut.
