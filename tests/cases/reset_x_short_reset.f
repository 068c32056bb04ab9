// ----------------------------------------------------------------------------
// reset_x_short_reset.f : core reset shorter than the pipeline
// ----------------------------------------------------------------------------
+core_reset_cycles=16
