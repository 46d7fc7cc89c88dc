PDK_MODELS=$PDK_ROOT/ihp-sg13g2/libs.ref

require_tools() {
  if [ -z "${SIM_RUN:-}" ] || [ -z "${PNR_RUN:-}" ]; then
    echo "the simulator and layout commands SIM_RUN and PNR_RUN are not both set; tools/tools.mk gives them to make" >&2
    exit 2
  fi
}

# a DEF becomes a netlist in the script's own folder, a netlist is taken as it is
netlist_of() {
  local design=$1
  local folder=$2
  local netlist=$folder/netlist.v
  if [ ! -f "$design" ]; then
    echo "no such design: $design" >&2
    return 2
  fi
  case "$design" in
    *.def)
      mkdir -p "$folder"
      DEF=$design NETLIST=$netlist $PNR_RUN tests/gate_netlist.tcl > "$netlist.log" 2>&1 || {
        tail -20 "$netlist.log" >&2
        return 2
      }
      echo "$netlist"
      ;;
    *.v)
      echo "$design"
      ;;
    *)
      echo "a design is a DEF or a Verilog netlist: $design" >&2
      return 2
      ;;
  esac
}

# kit models of the cells and SRAMs, then the netlist
write_file_list() {
  local netlist=$1
  local list=$2
  {
    echo "+define+FUNCTIONAL"
    echo "$PDK_MODELS/sg13g2_stdcell/verilog/sg13g2_udp.v"
    echo "$PDK_MODELS/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    echo "$PDK_MODELS/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    for macro in 512x64 512x16 256x32; do
      echo "$PDK_MODELS/sg13g2_sram/verilog/RM_IHPSG13_1P_${macro}_c2_bm_bist.v"
    done
    echo "$netlist"
  } > "$list"
}
