# The routers and the repairs keep the nets to the given layers, as far as they can.
proc pnr_keep_layers {nets layers} {
  set_net_routing -layers $layers $nets
}

# The repairs leave out their cures of nets that switching neighbours may throw, which no sign-off limit asks
# for. The setting is kept in the database for the later stages.
proc pnr_limit_repairs {} {
  set_signoff_parts -noise_cures 0
}

# The routed design takes on a new netlist: registers, block pins and ports get the new netlist's signals, the
# cells that still serve stay, and new cells get a place near their neighbours, not yet a legal one. Returns
# the number of nets whose pins changed.
proc pnr_take_netlist {netlist} {
  return [update_netlist $netlist]
}

# Hold repair mends the ends that miss the margin, each aimed just past it, and pads none of the ends that
# meet it. Without the option the repair also keeps a few ps in hand at ends that meet hold narrowly, whatever
# the margin.
proc pnr_repair_hold {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only -hold_beyond 0
}
