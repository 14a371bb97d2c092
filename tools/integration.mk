# Integration trial
