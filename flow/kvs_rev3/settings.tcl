# Metal-only change settings

# Spare assignment
set assign_rounds 20

# Spares that stand in for a gate of another type
# Where the nearest clusters have no spare of a gate's own type, a spare of this table takes its function with
# inputs joined or tied low, as each line maps the spare's pins to the gate's pins or to 0. Each use counts as
# substitute_penalty um of wire, so a spare of the gate's own type is taken where it lies about as near.
set spare_substitutes {
  NAND2x1_ASAP7_75t_R {
    OAI21x1_ASAP7_75t_R {A1 A A2 A B B Y Y}
    OAI22x1_ASAP7_75t_R {A1 A A2 A B1 B B2 B Y Y}
    AOI21x1_ASAP7_75t_R {A1 A A2 B B 0 Y Y}
    AOI22x1_ASAP7_75t_R {A1 A A2 B B1 0 B2 0 Y Y}
  }
  NOR2x1_ASAP7_75t_R {
    AOI21x1_ASAP7_75t_R {A1 A A2 A B B Y Y}
    AOI22x1_ASAP7_75t_R {A1 A A2 A B1 B B2 B Y Y}
  }
  INVx1_ASAP7_75t_R {
    NAND2x1_ASAP7_75t_R {A A B A Y Y}
    NOR2x1_ASAP7_75t_R {A A B A Y Y}
  }
}
set substitute_penalty 20.0

# Taps of the change
# A start net whose driver, below size tap_strong_drive, has less setup slack than tap_slack ps at SS gives the
# change's loads the output of a spare buffer of its own, so that it carries one more pin and the wire to that
# buffer alone. The INVx5 behind _08277_ kept its slack with the loads in run M5. A port without an input buffer
# gets one too, and so does each net that a trial of the change, routed and timed at SS, took past the slew limit.
set tap_slack 150.0
set tap_strong_drive 4
set tap_buffer BUFx2_ASAP7_75t_R

# Estimated load of the change's nets: fF a um of new wire and fF a new pin
set wire_cap 0.25
set pin_cap 0.6

# Load of a net beyond which the assignment counts load_weight um of wire for each fF
# An x1 spare gate reaches the 320 ps slew limit at SS near 18 fF, as the first routed change showed (19.6 fF gave
# 340 ps on a NAND2x1, 24.2 fF 382 ps on an INVx1).
set load_limit 15.0
set load_weight 20.0
