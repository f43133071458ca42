# ----------------------------------------------------------------------
# netlist.sh  Netlist and cell models for the chip simulations
# ----------------------------------------------------------------------
# Sourced by scripts/xcheck.sh and scripts/bist_netlist.sh from the
# repository root. Every function returns non-zero with a message on error.

KIT=${PDK_ROOT:-}/ihp-sg13g2/libs.ref
FLOW_RESULTS=build/flow/results/ihp-sg13g2/orx_chip/base
DEFAULT_NETLIST=$FLOW_RESULTS/6_final.odb

netsim_error() {
  echo "$*" >&2
  return 1
}

netsim_need_tools() {
  local tool
  [ -n "${PDK_ROOT:-}" ] || netsim_error "PDK_ROOT is not set" || return 1
  for tool in "$@"; do
    command -v "$tool" > /dev/null || netsim_error "$tool not found" || return 1
  done
}

# Run name from the netlist argument (rtl, 1_2_yosys, 3_place, 6_final)
netsim_name() {
  case $1 in
    rtl) echo rtl ;;
    *)   basename "$1" | sed 's/\.\(v\|odb\)$//' ;;
  esac
}

# ----------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------
# The kit's flops drive Q with zero delay, so a flop behind more buffers or
# a clock gate than its driver would sample the new value. Q and Q_N get
# 0.1 ns in a run-time copy to keep every capture on the old value.
netsim_models() {
  local folder=$1
  local original=$KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v
  local copy=$folder/sg13g2_stdcell_qdelay.v
  local file plain delayed

  for file in "$original" "$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v" \
              "$KIT/sg13g2_io/verilog/sg13g2_io.v" \
              "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
              "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; do
    [ -f "$file" ] || netsim_error "missing cell model $file" || return 1
  done

  mkdir -p "$folder"
  sed -e 's/^\(\s*\)buf (Q, int_fwire_IQ);/\1buf #(0.1) (Q, int_fwire_IQ);/' \
      -e 's/^\(\s*\)buf (Q_N, int_fwire_IQN);/\1buf #(0.1) (Q_N, int_fwire_IQN);/' \
      "$original" > "$copy"
  plain=$(grep -c 'buf (Q\(_N\)\?, int_fwire_IQN\?);' "$original")
  delayed=$(grep -c 'buf #(0.1) (Q\(_N\)\?, int_fwire_IQN\?);' "$copy")
  if [ "$plain" -eq 0 ] || [ "$delayed" -ne "$plain" ]; then
    netsim_error "Q delay patch of $original: $delayed of $plain outputs changed"
    return 1
  fi

  MODELS=(
    "$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v"
    "$copy"
    "$KIT/sg13g2_io/verilog/sg13g2_io.v"
    "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  )
  SRAM_CORE=$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
}

# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------
# Sets NETLIST to a Verilog netlist of orx_chip made from the argument:
# rtl (elaborated by Yosys with the kit cells as black boxes), a database
# (written by OpenROAD) or a Verilog netlist (read in place).
# With a third argument "broken" the RTL copy gets the BIST done flop
# without reset, in rtl/orx_mbist.sv.
netsim_netlist() {
  local source=$1
  local folder=$2
  local variant=${3:-}
  local files

  mkdir -p "$folder"
  case $source in
    rtl)
      netsim_need_tools yosys python3 || return 1
      [ -f design.json ] || netsim_error "design.json not found" || return 1
      files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') ||
        netsim_error "design.json has no file list" || return 1
      if [ "$variant" = broken ]; then
        mkdir -p "$folder/rtl"
        sed "s/^      done        <= 1'b0;$/      done        <= 1'bx;/" rtl/orx_mbist.sv \
          > "$folder/rtl/orx_mbist.sv"
        if [ "$(diff rtl/orx_mbist.sv "$folder/rtl/orx_mbist.sv" | grep -c '^>')" -ne 1 ]; then
          netsim_error "reset of the BIST done flop not found in rtl/orx_mbist.sv"
          return 1
        fi
        files=${files//rtl\/orx_mbist.sv/$folder/rtl/orx_mbist.sv}
      fi
      NETLIST=$folder/netlist.v
      # shellcheck disable=SC2086
      if ! yosys -q -l "$folder/elaborate.log" -p "
          read_liberty -lib $KIT/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
          read_liberty -lib $KIT/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
          read_liberty -lib $KIT/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
          read_slang $files --top orx_chip
          hierarchy -top orx_chip
          proc
          flatten
          chformal -remove
          bwmuxmap
          opt_clean
          write_verilog -noattr $NETLIST" > /dev/null 2>&1; then
        netsim_error "RTL elaboration failed, see $folder/elaborate.log"
        return 1
      fi
      ;;
    *.odb)
      netsim_need_tools openroad || return 1
      [ -f "$source" ] || netsim_error "missing database $source" || return 1
      NETLIST=$folder/netlist.v
      # Bond pads have no simulation model and no function
      cat > "$folder/write_netlist.tcl" << EOF
read_db $source
write_verilog -remove_cells {bondpad_70x70} $NETLIST
EOF
      if ! openroad -no_init -no_splash -exit -threads 2 "$folder/write_netlist.tcl" \
             > "$folder/write_netlist.log" 2>&1 || [ ! -s "$NETLIST" ]; then
        netsim_error "netlist not written from $source, see $folder/write_netlist.log"
        return 1
      fi
      ;;
    *.v)
      [ -f "$source" ] || netsim_error "missing netlist $source" || return 1
      NETLIST=$source
      ;;
    *)
      netsim_error "netlist argument must be rtl, a .v netlist or an .odb database: $source"
      return 1
      ;;
  esac
}
