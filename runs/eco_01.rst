.. ===========================================================================
.. eco_01.rst : input hold at FF, one corner a session
.. ===========================================================================

==============================================
ECO 01: input hold at FF, one corner a session
==============================================

1. Runs
=======

Both runs took the netlist of commit cb89704 through the flow with the
floorplan and strips of ``route_02.rst``. The ECO stage times the routed
block one corner a session, FF, TT and SS in turn, each on the database of
the one before, and repairs hold, slew and load where they miss.

2. Cause
========

The first run's route met hold at FF by 0.5 ps with SS and FF loaded
together, but the FF pass found -9.8 ps on the stub inputs.

.. code-block:: text

   Startpoint: stub_outer_valid (input port clocked by clk_core)
   Endpoint: u_stub_writer.u_outer.port_count[3]$_DFFE_PP_
    161.21  161.21   clock network delay (propagated)
      0.00  161.21 ^ input external delay
            202.92   data arrival time
    200.86  200.86   clock network delay (propagated)
            212.73   data required time
             -9.81   slack (VIOLATED)

The port budgets count from the register nearest the mean clock arrival.
In a session of one corner that register is chosen for that corner, and at
FF its early arrival was 161 ps. With both corners loaded one register
serves both, and its early arrival at FF was 176 ps, which hid 14 ps of
the miss. Sign-off times one corner a session, as the ECO does.

The FF pass mended it with hold buffers on 94 nets, some on the stub
valid's shared fan-out, and the SS pass then found setup at -26.2 ps on
the same inputs (``stub_outer_valid`` to ``port_data[2]``, five hold
cells on the path). A pass of one corner cannot see the other's slack.

3. Fix
======

In the clock tree and global route stages, which load both corners, the
699 registers that the inputs reach take 28 ps of hold uncertainty in
place of 8. Their hold is then repaired where both corners' slack is in
view, and the ECO's FF pass has little left to do.

=====================================  ===============  ===============
Figure                                 Before           After
=====================================  ===============  ===============
Hold at FF, route, one corner          -9.8 ps          -3.9 ps
Nets routed again by the FF pass       94               7
Hold at FF after the ECO               +2.2 ps          +2.6 ps
Setup at SS after the ECO              -26.2 ps         +3.7 ps
Hold at TT and SS after the ECO        +9.0, +14.3 ps   +9.0, +14.7 ps
=====================================  ===============  ===============

4. Open
=======

The hand-off timing views are written from an SDC without the ports'
driving cell, and at FF they show hold at -6.7 ps on the same inputs. That
figure belongs to the views' own SDC, not to sign-off's.
