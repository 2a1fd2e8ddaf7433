R002 Placement at ENGINES = 4
=============================

``make flow-place ENGINES=4`` at the RTL of R001, flow SDC as first written. Core 257.9 x 160.9 um at
54.0% utilisation.

::

    ss worst setup slack -54.5 ps
    setup endpoints under zero 1
    Startpoint: test_mode (input port)   Endpoint: m_axis_tvalid (output port clocked by clk_out)

Every clk_core and clk_out register path met the 45 ps placement margin (worst +45.8 ps). The one
failing path ran from test_mode through the reset synchroniser's bypass to m_axis_tvalid, which the
flow SDC bounded by one clk_core period less the 750 ps output budget. test_mode changes only while
no clock runs, so the flow SDC now bounds it by one shift period (10 ns). The sign-off SDCs hold
test_mode by case analysis and never time this path.
