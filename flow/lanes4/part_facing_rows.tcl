# Bank placement trial of the derivative partition: facing_rows, against lane_pairs

set bank_arrangement facing_rows
