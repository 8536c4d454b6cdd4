Integration notes
=================

ULTX is delivered as a hard block with its routed database, GDS, LEF
abstract, Liberty timing models for the slow and fast corners (with the
grade's derates), the final netlist, SPEF and the SDC of both modes. This
page lists what the chip around it must provide.

Clocks
------

``core_clk`` (943 ps) comes from the modem's core PLL and ``out_clk``
(2,034 ps) from the RF front end's sample clock. They are asynchronous,
and the block contains the only crossing between them. In scan shift both
run at 10 ns. Neither clock may stop while its reset pin is low, because
both resets are released synchronously and the output reset is carried
into the core domain.

Resets
------

Both reset pins are asynchronous and active low, with a minimum low time
of 20 ns (ULTX interface, Resets). A reset of the output domain also
resets the core domain and drops the slot in progress, so software must
send that slot again. A reset of the core domain alone makes the IFFT
stream close any open layer with an aborted beat. The reliability
sequence survives every reset and scan test and is loaded once after
power-up.

Software sequence
-----------------

1. After power-up, send one sequence load packet and, if wanted, a
   configuration packet.
2. For each slot send the grant, then its UCI payloads, and start the
   slot's shared-channel stream. For a grant in reserved mode, send the
   HARQ-ACK packet (or its absence) before any packet of the next slot.
3. Watch ``stat_slot_done`` and ``stat_err``, or ``stat_irq`` with the
   interrupt enables of the configuration packet.

Port timing
-----------

The port budgets are the specification's (input and output delays of
520 ps on ``pkt_``, 377 ps on ``sch_``, 915 ps on ``ifft_`` and 470 ps on
``stat_``), counted from the mean clock arrival at the block's port
registers. Each stream's budget covers both directions of its handshake.
``ifft_tready`` is used combinationally inside the block to load the
output register, so the IFFT must drive it from a flop.

Test
----

The block has 20 scan chains on ``scan_in`` and ``scan_out``, with
``scan_en`` as shift enable and ``scan_mode`` held at 1 for the whole test.
Enter and leave scan in the order the interface document gives, so that
no memory is written. The reset synchronizers and the three port
handshake flops are not scanned.

Power
-----

The supplies are VDD and VSS, with pins on M9. The block uses signal
routing up to M7 and leaves M8 and M9 for power, except over the
north-east keep-out, which is reserved for the chip's aging and thermal
monitor: no cells there, and only routing above M4.
