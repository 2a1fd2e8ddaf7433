R003 Placement at ENGINES = 2
=============================

``make flow-ci flow-place`` at commit e8f5cfa. Core 245.8 x 153.4 um at 54.0% utilisation, 95,309
placed cells, 96 of them SLVT after repair.

::

    ss worst setup slack -134.0 ps
    Startpoint: u_out_fifo.write_pointer[5]_reg (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: u_out_fifo.u_sync_write_pointer.stage_meta[5]_reg (rising edge-triggered flip-flop clocked by clk_out)
    -134.0   slack (VIOLATED)

The FIFO kept a binary and a Gray copy of each pointer. Their top bits are equal, so synthesis
merged the two registers, and the Gray pointer's bit 5 left the set_max_delay bound of the crossing,
which names ``write_pointer_gray``; OpenSTA then timed it as a synchronous path between the
asynchronous clocks. The next worst path met with +45.1 ps (``u_window.weight_column_1[3]`` to
``u_window.weight_low_2[23]``).

Fix (commit fe6301b): only the Gray pointers are registers, and the binary pointers are decoded
from them. The FIFO unit test and the twelve bench runs pass.
