Registers on clocked ports placed by the tree stage (port_skew_tree)
====================================================================

Release 1.1 (run signoff_1_1) missed one of its targets: the ECO's port-skew step, which moves a
register on a clocked port to another clock net of its branch when its arrival at slow lies more
than 0.35 ns (``PORT_SKEW_TARGET_NS``) from its clock's mean on extracted parasitics, moved
seven registers, where the target is none. That was the first attempt: the tree balanced behind
its gates, with the port registers left to the ECO. This record is the second: the tree stage
places them.

Cause
-----

The seven registers of signoff_1_1, read on its database before the ECO (11_fill.odb with the
ECO's extracted parasitics) and by the placement estimates that the tree stage uses (8_cts.odb),
with ``scripts/port_register_arrivals.tcl``:

==============================  ============================  ===========  ===========
register                        clock net                     estimate     extracted
==============================  ============================  ===========  ===========
``u_ring.read_pin[2]``          ``clknet_leaf_60_clk_regs``   +0.301 ns    +0.406 ns
``ing_data0[52,60,63]``         ``net17026``                  +0.227 ns    +0.384 ns
``ing_data0[53,59,62]``         ``net17029``                  +0.223 ns    +0.377 ns
``ing_data1[56]``               ``net17025``                  +0.080 ns    +0.256 ns
``ing_data1[57]``               ``net17028``                  +0.081 ns    +0.248 ns
==============================  ============================  ===========  ===========

(The deviation from the mean of ``clk`` at slow with the 5% late derate; the last two were not
moved.) The ``net170xx`` nets are those of ``repair_clock_nets -max_wire_length 300``. The tree
builder hung the ``ing_data`` registers straight on the level-3 nets of the ``u_ingest.clk_port``
subtree, whose buffers stand near (1169, 656) um, about 440 um from the ``ing_data0`` registers
near (1430, 840) um and 400 um from the ``ing_data1`` registers near (898, 527) um, and the wire
repair put two sg13g2_buf_8 in series (``max_length17033``, ``wire17032``) ahead of each such
group.

The extracted parasitics move the mean and not these registers. On the same database
(11_fill.odb), the placement estimate gives ``ing_data0[60]`` 4.386 ns and the extraction 4.366
ns, but the mean of the 120 port registers of ``clk`` falls from 4.159 to 3.981 ns, so the
deviation grows by 0.158 ns. Over all 202 port registers, the deviation on extracted parasitics
less that on estimates lies between -0.050 and +0.176 ns; the nine largest are the registers
behind the long-wire buffers and ``u_ring.read_pin[2]``. The global route's own estimate
(9_groute.odb) gives -0.077 to +0.158 ns, so moving the step to the global-route stage would
not close this gap.

Change
------

Commit c7ebc2d runs flow/port_skew.tcl inside the tree stage (flow/cts.tcl), after the subtree
balancing, the SRAM branch and the APB chain and before the tree stage's timing repair, on
placement estimates and with a target of 0.2 ns (``PORT_SKEW_TREE_NS``): the ECO's 0.35 ns less
the 0.15 to 0.18 ns by which the registers behind long-wire buffers read later once extracted.
A clock buffer whose loads have all moved away is then taken out, up the chain, with its net.
Moves stay within a register's branch, so the subtree balancing holds. The ECO keeps its step
at 0.35 ns on extracted parasitics, and the target is that it moves none.

Tree stage
----------

The tree stage of commit c7ebc2d ran at 8 threads on the placed database of signoff_1_1 in a
separate build folder (8_cts.log):

.. code-block:: text

   port skew before: clk, 120 port registers, mean 4.108 ns (slow, derated), worst 0.260 ns at u_ring.read_pin\[2\]$_DFF_P_, 7 over 0.20 ns
   port skew: 7 clock pins moved, 0 of them behind new buffers
   port skew: 4 clock buffers left without loads taken out
   port skew tree stage, re-estimated: clk, 120 port registers, mean 4.108 ns (slow, derated), worst 0.198 ns at u_out.count\[1\]$_DFFE_PN0P_, 0 over 0.20 ns
   port skew tree stage, re-estimated: apb_pclk, 82 port registers, mean 4.032 ns (slow, derated), worst 0.197 ns at u_apb.apb_state\[0\]$_DFFE_PN0P_, 0 over 0.20 ns
   [INFO RSZ-0032] Inserted 493 hold buffers.

It moved the seven registers that the ECO of signoff_1_1 moved: the six ``ing_data0`` registers
to the ``clknet_3_6_0`` and ``clknet_3_7_0`` nets of the same subtree, 70 to 130 um away, and
``u_ring.read_pin[2]`` to another net of the ungated subtree, 89 um away. The four buffers of the
two long-wire chains went with them. The hold repair of this stage inserted 493 buffers, where
signoff_1_1's inserted 428.

Routed result
-------------

The same flow, in the clean-checkout run of commit c7ebc2d (run signoff_1_2, the first
candidate of release 1.2, runs/drc_notch.rst), repeated these tree-stage lines, routed with 0
violations,
and its ECO then read the port registers on extracted parasitics (12_eco.log):

.. code-block:: text

   routed slow: setup 0.273 ns (total 0.000), hold 0.068 ns
   routed fast: setup 2.504 ns (total 0.000), hold 0.002 ns
   port skew before: clk, 120 port registers, mean 3.981 ns (slow, derated), worst 0.244 ns at u_ring.read_pin\[2\]$_DFF_P_, 0 over 0.35 ns
   port skew before: apb_pclk, 82 port registers, mean 4.189 ns (slow, derated), worst 0.188 ns at u_apb.apb_state\[0\]$_DFFE_PN0P_, 0 over 0.35 ns
   port skew: 0 clock pins moved, 0 of them behind new buffers

The ECO's port-skew step moved no register, which is the target of release 1.1, met in release
1.2. Release 1.2 itself (run release_1_2, runs/release_1_2.rst) is this build with one more net
routed again by the ECO, and its ECO gave the same lines. The worst ``clk`` port register is ``u_ring.read_pin[2]`` at 0.244 ns, on the long-wire net
that the tree stage chose for it (predicted +0.120 ns there on estimates), and the worst
``apb_pclk`` one lies 0.188 ns from its mean. The ECO's hold repair inserted 378 buffers in the
functional mode and 117 in the shift mode (357 and 111 in signoff_1_1).

Attempts
--------

The target of release 1.1 allowed three attempts. The first, release 1.1 itself, left the port
registers to the ECO and missed (seven moved). This second attempt met it. A variant tried
with the synthesis option of runs/equiv_points.rst, whose placement differs throughout, did
not: there the tree stage left three ``u_out`` registers of the ungated subtree 0.394 ns from
the mean on estimates, at the die's far south-east corner with no net of that subtree within
400 um nearer the mean, and a further variant of the step, which also delays an earlier net of
the branch by a chain of balance buffers and runs a second pass, left the same three (tree stage
only, not committed). Balancing the leaves inside the ungated subtree, which would serve any
placement, was not tried.
