# PATH CAUSES
# Each cause: name, start pattern, end pattern, tried in this order. A slice's pins count as ports.
set causes_slack_max 250
set path_causes {
  reset       {^(rst_n|presetn)$}                       .
  ports_in    {^[a-z_]+(\[[0-9]+\])?$}                  .
  ports_out   .                                         {^[a-z_]+(\[[0-9]+\])?$}
  slices      {^u_slice[0-3]/}                          .
  slices_in   .                                         {^u_slice[0-3]/}
  crossings   {^u_(apb|core_regs)[.]}                   {^u_(apb|core_regs)[.]}
  walker      .                                         {^u_(walker|nodemem)[.]}
  ingress     .                                         {^u_(ingress|hash)[.]}
  dispatch    .                                         {^u_dispatch[.]}
  merge       .                                         {^u_merge[.]}
  registers   .                                         {^u_(core_regs|apb)[.]}
}
