=========
Sohar-KVS
=========

Sohar-KVS is the key-value cache scratchpad of one matrix core of a transformer inference accelerator. It holds
128 KB of FP8 keys and values in 64 pages spread over eight bank partitions, with a spine between them that maps
pages, sequences reads and returns the data. It is built in ASAP7 for 1.06 GHz.

- `Sohar-KVS interface <interface.rst>`_ specifies what you see at the ports and registers.
- `Sohar-KVS plan <plan.rst>`_ is the specification of the design, with its floorplan, clocking, budgets,
  protocol models and measured results.
- `Sohar-KVS design review <design_review.rst>`_ lists the faults found in the plan, how each was fixed and
  which test or run covers it.
- `Sohar-KVS integration notes <integration.rst>`_ tell the chip team how to place, supply, clock and reset the
  block, and list the hand-off views.
