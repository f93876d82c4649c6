#!/bin/bash
# deliberate test bug: plants one fault of the stall term, the revision field or the
# aged channels' turn into rtl/ of the project copy that the faults check makes
set -euo pipefail

make -s bench-sources
scheduler=rtl/txll_scheduler.sv
registers=rtl/txll_apb_regs.sv
term='assign event_stall = stall_q \& tx_enable \& (any_message | owed_some | returns_waiting);'

case "${1:-}" in
  term_stuck_0) file=$scheduler; edit="s/$term/assign event_stall = 1'b0;/" ;;
  term_stuck_1) file=$scheduler; edit="s/$term/assign event_stall = 1'b1;/" ;;
  stall_dropped) file=$scheduler; edit="s/$term/assign event_stall = tx_enable \& (any_message | owed_some | returns_waiting);/" ;;
  tx_enable_dropped) file=$scheduler; edit="s/$term/assign event_stall = stall_q \& (any_message | owed_some | returns_waiting);/" ;;
  message_dropped) file=$scheduler; edit="s/$term/assign event_stall = stall_q \& tx_enable \& (owed_some | returns_waiting);/" ;;
  owed_dropped) file=$scheduler; edit="s/$term/assign event_stall = stall_q \& tx_enable \& (any_message | returns_waiting);/" ;;
  returns_dropped) file=$scheduler; edit="s/$term/assign event_stall = stall_q \& tx_enable \& (any_message | owed_some);/" ;;
  revision_wrong) file=$registers; edit="s/localparam logic \[3:0\] REVISION = 4'd2;/localparam logic [3:0] REVISION = 4'd3;/" ;;
  turn_dropped) file=$scheduler; edit="s/if (aged_turn != '0) begin/if (1'b0) begin/" ;;
  served_kept) file=$scheduler; edit="s/else if (send_protocol \& (aged_first != '0))/else if (1'b0)/" ;;
  served_again) file=$scheduler; edit="s/((CHANNELS'(1) << c) - CHANNELS'(1))/((CHANNELS'(2) << c) - CHANNELS'(1))/" ;;
  *) echo "scheduler.sh: unknown fault '${1:-}'" >&2; exit 2 ;;
esac

before=$(sha256sum "$file")
sed -i "$edit" "$file"
if [ "$(sha256sum "$file")" = "$before" ]; then
  echo "scheduler.sh: fault $1 changed nothing in $file" >&2
  exit 1
fi
