rtl/common/loge_sync.v
rtl/common/loge_reset_sync.v
rtl/common/loge_reset_copy.v
rtl/common/loge_pulse_sync.v
rtl/common/loge_async_fifo.v
rtl/common/loge_slice.v
