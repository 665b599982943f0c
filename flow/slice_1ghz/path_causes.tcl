# PATH CAUSES
# Each cause: name, start pattern, end pattern, tried in this order.
set causes_slack_max 250
set path_causes {
  ports_in    {^[a-z_]+(\[[0-9]+\])?$}                 .
  ports_out   .                                         {^[a-z_]+(\[[0-9]+\])?$}
  memory_read {^u_(key|meta)_}                          .
  loop        {^u_pipe[.]}                              {^u_pipe[.]}
  write_buf   .                                         {^u_wbuf[.]}
  request_q   .                                         {^u_reqq[.]}
  scrub       .                                         {^u_scrub[.]}
  memory_in   .                                         {^u_(key|meta)_}
}
