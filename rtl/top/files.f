rtl/top/voc_arbiter.sv
rtl/top/voc_bus_centre.sv
rtl/top/voc_frame_buffer.sv
rtl/top/voc_sampler.sv
rtl/top/voc_pcm_unfolder.sv
rtl/top/voc_scheduler.sv
rtl/top/voc_ahb_slave.sv
rtl/top/voc_core_registers.sv
rtl/top/voc_reset_register.sv
rtl/top/inanga_voc.sv
