# ----------------------------------------------------------------------------
# files.mk  Source lists for every build
# ----------------------------------------------------------------------------

SUBSYSTEM_FILES := $(sort $(wildcard rtl/subsystem/*.v))
CELLS_FPGA      := $(sort $(wildcard rtl/cells/fpga/*.v))
CELLS_ASIC      := $(sort $(wildcard rtl/cells/asic/*.v))
COMMON_FILES    := $(sort $(wildcard rtl/common/*.v))
SHELL_FILES     := $(sort $(wildcard rtl/shell/*.v))
PRIM_SIM_FILES  := $(sort $(wildcard tb/prims/*.v))
CHANNEL_FILES   := rtl/common/common_sync2.v rtl/common/common_async_fifo.v \
                   rtl/shell/shell_sdram_timer.v rtl/shell/shell_sdram_ctrl.v \
                   rtl/shell/shell_sdram_phy.v rtl/shell/shell_sdram_channel.v
MAC_FILES       := rtl/common/common_sync2.v rtl/common/common_async_fifo.v \
                   rtl/shell/shell_crc32.v rtl/shell/shell_rgmii_mac_pins.v \
                   rtl/shell/shell_rgmii_mac.v
FRAMING_FILES   := rtl/shell/shell_rgmii_ram.v rtl/shell/shell_rgmii_executor.v \
                   rtl/shell/shell_rgmii_transmit.v rtl/shell/shell_rgmii_framing.v
ENGINE_RTL      := rtl/shell/shell_request_engine.v

FPGA_TOP        := barbet_fpga_top
ASIC_TOP        := barbet_asic_top
FPGA_FILES      := $(SUBSYSTEM_FILES) $(CELLS_FPGA) $(COMMON_FILES) $(SHELL_FILES) rtl/top/barbet_fpga_top.v
ASIC_FILES      := $(SUBSYSTEM_FILES) $(CELLS_ASIC) rtl/top/barbet_asic_top.v
LPF             := constraints/barbet_fpga.lpf

DEVICE_FLAGS    := --85k --package CABGA756 --speed 8
