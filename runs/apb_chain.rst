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

Final database of run signoff_release (commit c576473), scripts/apb_chain.tcl in OpenSTA
(4 threads):

.. code-block:: text

   slow: 24 buffers at the apb_pclk root delay the tree by 2.475 ns
   slow: shift hold apb_pclk to clk, 45 endpoints, worst 0.494 ns, 44 under 0 without the chain (worst -1.982 ns)
   slow: shift hold clk to apb_pclk, 136 endpoints, worst 0.773 ns, 0 under 0 without the chain (worst 3.248 ns)
   fast: 24 buffers at the apb_pclk root delay the tree by 1.069 ns
   fast: shift hold apb_pclk to clk, 45 endpoints, worst 0.138 ns, 44 under 0 without the chain (worst -0.932 ns)
   fast: shift hold clk to apb_pclk, 136 endpoints, worst 0.107 ns, 0 under 0 without the chain (worst 1.176 ns)

The chain is two buffers longer than in run signoff_closure (commit 3c64e22). The tree of
signoff_release has sg13g2_buf_4 in place of sg13g2_buf_16 at its root and in its
latency-balancing delay buffers, so its tree stage reports the ``clk`` registers at 4.011 ns at
slow against 3.664 ns, and the chain follows them. The port-skew step of the ECO moved six
``clk`` port registers (four behind new buffers) and no ``apb_pclk`` register.

========================================  ===============  ===============  ===============  ===============
figure (ns, or a count)                   slow,            slow,            fast,            fast,
                                          signoff_closure  signoff_release  signoff_closure  signoff_release
========================================  ===============  ===============  ===============  ===============
buffers in the chain                      22               24               22               24
delay of the chain                        2.282            2.475            0.985            1.069
apb_pclk to clk, worst of 45 endpoints    0.700            0.494            0.159            0.138
the same without the chain                -1.582           -1.982           -0.826           -0.932
endpoints under 0 without the chain       44               44               44               44
clk to apb_pclk, worst of 136 endpoints   0.796            0.773            0.151            0.107
the same without the chain                3.078            3.248            1.136            1.176
========================================  ===============  ===============  ===============  ===============

Without the chain, 44 of the 45 endpoints from ``apb_pclk`` to ``clk`` would miss shift hold by
up to 1.98 ns at slow (0.93 ns at fast), so hold repair would need nearly 2 ns of delay cells on
each of them, several cells an endpoint, against the chain's 24 buffers at one point. The chain
stays. The endpoints from ``clk`` to ``apb_pclk`` (136) keep their present slack or more either
way.
