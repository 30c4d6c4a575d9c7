# laypnr settings for every stage, applied once the design is loaded

# The repairs would also buffer nets against switching neighbours, which no
# limit of this chip asks for. At another top that took 17,000 buffers and
# overflowed global routing, so those cures are turned off.
proc apply_laypnr_settings { args } {
  set_signoff_parts -noise_cures 0
}
trace add execution read_db leave apply_laypnr_settings
trace add execution link_design leave apply_laypnr_settings
