=============================
Top constraints, early check
=============================

The top's constraints are checked on the placed DEF by the sign-off's early run, which
reads both modes at every corner with ideal clocks.

Cause
=====

The first early run failed the ``sdc`` group on the eight SRAMs. The kit gives
``fakeram_256x128`` and ``fakeram7_256x32`` a typical view only, and such an instance
must be derated by at least 10% each way, where the constraints applied the general 5%:

::

  FAIL  sdc  19 of 21 items passed
    fail derate/func: u_collector.u_queue_data.u_macro, u_event_store.g_bank[0].g_sram[0].u_sram.u_macro, ...
      derated 5%, with a typical view only (at least 10% each way)
    fail derate/shift: (the same eight SRAMs)

Fix
===

