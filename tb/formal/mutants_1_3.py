#!/usr/bin/env python3

import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import mutants  # noqa: E402

# survivors of the mutant draw on the RTL of release 1.3, and the bad inputs of their proofs
mutants.MUTANTS.update({
    # 'older[14][7] | free_onehot[7]' held at 1, so a held slot 14 marks slot 7 younger at every load
    "age_row": (
        "rtl/slb_install.sv",
        "older[i][j] <= ~free_onehot[i] & (older[i][j] | free_onehot[j]);",
        "older[i][j] <= ~free_onehot[i] & ((i == 14 && j == 7) ? 1'b1 : (older[i][j] | free_onehot[j]));",
    ),
    # candidate[13] held at 0 in the word enable, so queue slot 13 never loads its word
    "queue_word": (
        "rtl/slb_install.sv",
        "assign word_enable[i] = candidate[i] & capture;",
        "assign word_enable[i] = ((i == 13) ? 1'b0 : candidate[i]) & capture;",
    ),
    # not a survivor: the queue credit one slot higher, which lets slot 13 load
    "queue_credit_one": (
        "rtl/slb_install.sv",
        "assign credit_ok = occupied_count <= 5'(SLOTS - 10);",
        "assign credit_ok = occupied_count <= 5'(SLOTS - 9);",
    ),
    # not a survivor: the change of age_row on slots 2 and 1, which are held in traffic and which
    # the age order proof must not pass
    "age_row_held": (
        "rtl/slb_install.sv",
        "older[i][j] <= ~free_onehot[i] & (older[i][j] | free_onehot[j]);",
        "older[i][j] <= ~free_onehot[i] & ((i == 2 && j == 1) ? 1'b1 : (older[i][j] | free_onehot[j]));",
    ),
    # not a survivor: each channel drains its youngest eligible slot, which the drain proof must
    # not pass
    "drain_youngest": (
        "rtl/slb_install.sv",
        "assign channel_select[c][i] = channel_eligible[i] & ~|(channel_eligible & older_column);",
        "assign channel_select[c][i] = channel_eligible[i] & ~|(channel_eligible & older[i]);",
    ),
})

if __name__ == "__main__":
    mutants.main()
