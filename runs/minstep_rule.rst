Minimum-step rule for the ECO's detailed route (minstep_rule)
=============================================================

Release 1.2's first candidate failed one sign-off DRC rule, M2.b (Metal2 space or notch,
0.21 um), at 0.2099 um on a net of its own (runs/drc_notch.rst). Release 1.2 works round it by
routing that net again by name (``ECO_REROUTE_NETS``). This record gives the cause and the rule
that release 1.3's ECO route uses instead. The shape is the same in the rebuilt
``build/flow/10_droute.odb`` of release 1.2's flow, before its ECO.

Cause
-----

The platform's technology LEF gives Metal2 a width of 0.20 um and a spacing of 0.21 um, and has
no MINSTEP, LEF58_MINSTEP or notch rule. The router's checker tests a step in a wire's edge only
when the layer carries such a rule, and it does not check spacing between touching shapes of one
net. The vias at the marker have Metal2 pads of different widths:

=====================  ==========================  ==============
via                    Metal2 pad in the LEF       size (um)
=====================  ==========================  ==============
Via1_YY                RECT -0.1 -0.145 0.1 0.145  0.20 x 0.29
Via2_YX                RECT -0.105 -0.145 ...      0.21 x 0.29
=====================  ==========================  ==============

The route of the net, written as DEF from 10_droute.odb:

.. code-block:: text

   + ROUTED Metal2 ( 984480 790840 ) ( * 790860 )
   NEW Metal2 ( 984475 790860 ) ( 984480 * )
   NEW Metal2 ( 984475 790570 ) ( * 790860 )
   NEW Metal2 ( 984000 790570 ) ( 984475 * )
   NEW Metal1 ( 984480 790840 ) Via1_YY
   NEW Metal2 ( 984480 790860 ) Via2_YX

The Via1_YY sits on the Metal2 track at x = 984.48 um and the Via2_YX 20 nm above it, while the
wire that leaves them runs 5 nm off the track. The east edge therefore steps out by 5 nm twice,
20 nm apart, and the upper step faces the jog's inner corner 0.205 um across and 0.045 um up,
0.2099 um in all. That is the deck's marker, M2.b (984.375, 790.67; 984.58, 790.715). Where the
router's off-track line first comes from was not traced.

On the merged routing metal of 10_droute (and of release 1.2's pic_final), almost every edge
under 10 nm is one of the two 5 nm ledges that a Via2_YX pad leaves on a 0.20 um wire, which the
deck passes. The hazard is two short steps close together, a staircase:

===========================================  ==============  ======================
routing metal                                10_droute       pic_final (1.2)
===========================================  ==============  ======================
Metal2 edges under 10 nm                     424,436         426,632
Metal2 staircase edges                       4,601           4,593
Metal3 and Metal4 staircase edges            512 and 176     511 and 177
M2.b pairs (0.21 um, euclidian)              1               0
===========================================  ==============  ======================

A staircase edge is an edge under 10 nm next to an edge under 50 nm. A step of 10 nm or more
beyond a 0.20 um wire stands at least 0.21 um from a corner across it, and a second 5 nm step
must stand at least 46 nm higher, which sets the two lengths.

Rule
----

eco/route_rules.tcl adds a LEF58-style minimum step to Metal2 to Metal5 in the database's
technology at run time (``dbTechLayerMinStepRule``, an edge under 10 nm beside an edge under
50 nm is a violation). No kit file or LEF copy is used, and the GDS is streamed from the DEF
with the kit's own LEFs. The ECO's route script sources it before its first detailed route,
since the router reads the technology once a session. Two simpler forms were rejected:

==============================================  ==================================================
rule                                            result on the same reroute
==============================================  ==================================================
plain minimum step of 0.01 um                   routed DEF the same byte for byte as without it;
                                                the router takes it as a corner rule that never
                                                reports
minimum step with no short edge allowed         424,294 Metal2 markers after the first iteration,
                                                one for each Via2_YX ledge; stopped
10 nm beside 50 nm (adopted)                    4,544 Metal2, 480 Metal3 and 183 Metal4 markers
                                                after the first iteration, all repaired by the
                                                seventh
==============================================  ==================================================

Test
----

A copy of 10_droute.odb had the wires of 280 nets destroyed (the 263 nets with a 5 nm jog and
the signal nets of the cells around the marker) and routed again, with and without the rule:

============================================  ==========  ===================  =====================
                                              10_droute   rerouted, no rule    rerouted, with rule
============================================  ==========  ===================  =====================
final router violations (iterations)                      0 (5)                0 (7)
router time                                               11 min, 4 threads    20 min, 3 threads
Metal2 staircase edges                        4,601       4,566                11
Metal3 and Metal4 staircase edges             512, 176    495, 175             8, 1
M2.b pairs on the routing, whole block        1           0                    0
kit deck on a 40 x 40 um clip: M2.b           1           not run              0
============================================  ==========  ===================  =====================

Without the rule the marker happened to go, as in release 1.2's ECO, but the staircases stayed.
With it the router repaired the staircases of the whole block, old wires included. On the clip
(x 964 to 1004 um, y 770 to 810 um, the kit's run_drc.py without density) every other rule gave
the same markers before and after. The scripts of this test were not kept in the repository.

Not checked here: the whole deck on the whole block with the rule (that is the DRC of the ECO's
sign-off run), the eleven Metal2 staircase edges that the layout count still finds (none within
0.21 um of a corner), and a plain MINSTEP line in a LEF copy.
