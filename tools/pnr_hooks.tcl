# The routers and the repairs keep the nets to the given layers, as far as they can.
proc pnr_keep_layers {nets layers} {
  set_net_routing -layers $layers $nets
}

# The repairs leave out their cures of nets that switching neighbours may throw, which no sign-off limit asks
# for. The setting is kept in the database for the later stages.
proc pnr_limit_repairs {} {
  set_signoff_parts -noise_cures 0
}
