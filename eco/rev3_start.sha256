b38b042af69634cf7dac33f95a5c5b783cf5b598189b1aadc1487294de49d551  build/kvs_eco/final.def
d5cb814ebb93d91b46708e41cd6b79c0686932bf572b9ff995394940ee255a54  build/kvs_eco/final.v
0c5c5eed6bdf90028bc5cf12107ee02163c2633749ea12fa89189d84ed31171a  build/kvs_bank_spares/final.def
87e05a54d4dc2c4cefa05bdde6f596eda3438042d4f87dc5e0c0d2200ed6e375  build/kvs_bank_spares/final.v
