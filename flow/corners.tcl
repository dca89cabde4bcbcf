# Salon-ITU corners and libraries
set_thread_count $::env(THREADS)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# Read the slow and fast corners, LVT and SLVT
define_corners ss ff
foreach {corner corner_tag} {ss SS ff FF} {
  foreach vt {LVT SLVT} {
    foreach lib [list \
      asap7sc7p5t_AO_${vt}_${corner_tag}_nldm_211120.lib.gz \
      asap7sc7p5t_INVBUF_${vt}_${corner_tag}_nldm_220122.lib.gz \
      asap7sc7p5t_OA_${vt}_${corner_tag}_nldm_211120.lib.gz \
      asap7sc7p5t_SIMPLE_${vt}_${corner_tag}_nldm_211120.lib.gz \
      asap7sc7p5t_SEQ_${vt}_${corner_tag}_nldm_220123.lib] {
      read_liberty -corner $corner $lib_dir/$lib
    }
  }

  # The SRAM views are typical only, so both corners read them
  read_liberty -corner $corner $lib_dir/fakeram_256x128.lib
  read_liberty -corner $corner $lib_dir/fakeram7_64x256.lib
}

# Keep repair off cells the platform bars and flops without a scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}
