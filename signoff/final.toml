# Final revision: predicted jerk on pred_data[511:416], built in the base outline
