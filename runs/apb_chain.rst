APB root delay chain and the shift skew
=======================================

In the shift mode both clock pins carry the tester's clock and every path between ``clk`` and
``apb_pclk`` is timed as a synchronous path. The chip may deliver the two pins up to 0.20 ns
apart, in either order (Hoarfrost-PIC integration notes, section Clocks), and from commit
eb20990 constraints/pic_shift.sdc carries that skew as inter-clock uncertainty: 0.45 ns of
setup and 0.25 ns of hold between the two clocks, 0.20 ns on top of their own.

flow/cts.tcl delays the ``apb_pclk`` tree at its root by a chain of sg13g2_buf_8 buffers until
its registers see the ``clk`` registers' mean arrival at the slow corner. The chain also runs in
the functional mode, where the two clocks are asynchronous and it only adds latency to the APB
side. scripts/apb_chain.tcl measures the chain on a final database at one corner, with the
shift constraints and extracted parasitics, and counts the shift-mode hold endpoints between
the two clocks that would miss without it: removing the chain clocks every ``apb_pclk``
register earlier by its delay, so hold from ``apb_pclk`` to ``clk`` loses that delay and hold
from ``clk`` to ``apb_pclk`` gains it.

Final database of run signoff_closure (commit 3c64e22):

.. code-block:: text

   slow: 22 buffers at the apb_pclk root delay the tree by 2.282 ns
   slow: shift hold apb_pclk to clk, 45 endpoints, worst 0.700 ns, 44 under 0 without the chain (worst -1.582 ns)
   slow: shift hold clk to apb_pclk, 136 endpoints, worst 0.796 ns, 0 under 0 without the chain (worst 3.078 ns)
   fast: 22 buffers at the apb_pclk root delay the tree by 0.985 ns
   fast: shift hold apb_pclk to clk, 45 endpoints, worst 0.159 ns, 44 under 0 without the chain (worst -0.826 ns)
   fast: shift hold clk to apb_pclk, 136 endpoints, worst 0.151 ns, 0 under 0 without the chain (worst 1.136 ns)

Without the chain, 44 of the 45 endpoints from ``apb_pclk`` to ``clk`` would miss shift hold by
up to 1.58 ns at slow, so hold repair would need more than 1.5 ns of delay cells on each of
them, several cells an endpoint, against the chain's 22 buffers at one point. The chain stays.
The endpoints from ``clk`` to ``apb_pclk`` (136) keep their present slack or more either way.
