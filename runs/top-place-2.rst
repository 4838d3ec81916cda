top-place-2: sga_top with repair in the placement stage (stopped)
=================================================================

The top was synthesized from the RTL with the restructured merger, crossbar, channel queue and DMA egress, and taken through global placement, ``repair_design`` and ``repair_timing``. The run was stopped during ``repair_timing``, so there is no repaired placement of the top. The figures below are the ones seen in the log.

.. code-block:: text

   synthesis            2:49
   global placement     594 s
   repair_design        721 s, 16,946 buffers inserted
   repair_timing start  WNS -13.97 ns, TNS -126,204 ns, 26,005 violating endpoints
   after ~2,310 moves   WNS -3.07 ns, flat, at u_channel3/scan_en

The worst endpoints during repair were:

* ``u_merger.push_data`` and ``push_status``: the lowest-set pick among the 16 window slots' completion flags, 16 deep, drives the 16:1 select of the push-ordered stores into the push register. Registering the completion flags or the pick one cycle ahead would cut it, since a completed window that waits is already taken from a register.
* the request crossbar's queue fill and age-matrix registers (-3.1 to -3.8 ns).
* the link macros' ``A_MEN`` and ``A_ADDR`` and the link read register (about -3.8 ns): the splitter's head choice drives the macro address in cycle 1.
* ``u_channel3/rst_n`` (-3.8 ns), before the reset trees were in the flow.
* ``u_channel*/scan_en``, which the flow's constraints then timed at one cycle; they now carry a five-cycle multicycle in the flow only.

At 26,000 violating endpoints the repair would run for hours. The next run needs the RTL changes above first, and a ``TNS_END_PERCENT`` limit on the repair.
