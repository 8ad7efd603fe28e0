6dd20aa43cd6c4294cda8d1d02dd2ffce95e5310f37f27362d01f25d4bd37fa3  pse_lane/final.def
b6e7ed083e9d71b1be0b6f7fb5eedded64999a7b2dc971ab370a9c455327c94c  pse_top/final.def
