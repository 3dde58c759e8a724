Four-state check of the control outputs after reset
==================================================

The check simulates the RTL of ``tmb_top`` in Icarus with the kit's
behavioral SRAM models and the clock gate model in ``tb/sg13g2_slgcp_1.sv``::

   make check-xprop

Every register without a reset and every SRAM word starts at X, because
Icarus starts variables at X and the SRAM models have no initial contents.
The testbench (``tb/tmb_xprop_tb.sv``) holds ``rst_n`` and ``hresetn`` low for
16 ``hclk`` cycles, the stated minimum, with every input at a known value. It
then samples the control outputs 1 ns after every rising edge of either clock
for 12 core cycles, writes CTRL.start with irq_enable, samples for another 24
core cycles and reads STATUS, which must show SOUND. The outputs sampled are
``eq_ready``, ``tm_valid``, ``tm_last``, ``ahb_hreadyout``, ``ahb_hresp`` and
``ahb_irq`` at the top, and ``sts_load_done``, ``sts_emit_done``,
``dst_valid`` and ``tmo_valid`` of each partition.

Result
------

::

   xprop: both resets asserted for 16 hclk cycles
   xprop: 21 checks after the release, 0 unknown
   xprop: STATUS reads SOUND after CTRL.start
   xprop: 103 checks of 22 controls, 0 unknown
   check_xprop: PASS

Why the RTL
-----------

The RTL is simulated rather than the synthesized netlist. In Icarus the
kit's cell models lose bits behind clock gates and clock buffers until Q has a
delay, so a zero-delay netlist run would report failures that the silicon
does not have. Note that RTL four-state semantics are optimistic: an ``if``
on X takes the else branch. A control register with a reset but with an X in
its next-state logic can therefore read as known here. A register that lacks
its reset is still caught, as shown below.

Failing input
-------------

A copy of ``rtl/top/tmb_collector.sv`` without ``tm_valid <= 1'b0`` in its
reset branch was put in place of the original::

   python3 scripts/check_xprop.py --replace rtl/top/tmb_collector.sv=build/checks/xprop_bad/tmb_collector.sv \
     --work build/checks/xprop_bad

======================== ============ =================
Input                    Unknown      Verdict
======================== ============ =================
RTL as committed         0 of 103     PASS
``tm_valid`` not reset   103 of 103   FAIL (exit 1)
======================== ============ =================

::

   xprop: tm_valid is x after reset (hclk edge at 169000)
   xprop: 103 checks of 22 controls, 103 unknown
   check_xprop: XPROP FAIL, see build/checks/xprop_bad/sim.log

Not checked
-----------

The netlist is not simulated in four states, and no equalizer beat is sent
after the frame start.
